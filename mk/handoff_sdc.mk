# stand-alone constraints of both levels for the hand-off, func in each speed grade and shift once
# The func constraints of a grade stand in a folder named by it. The shift constraints have no grade, so they are
# written once, in the folder shift. They default to the routed dd_tracker top and partition. The top's results folder,
# and each level's routed database and parasitics, can be pointed elsewhere.
HANDOFF_SDC = build/handoff_sdc
HANDOFF_GRADES = 1250 1062
HANDOFF_SDC_SETS = $(HANDOFF_GRADES) shift
HANDOFF_LEVELS = corr_part dd_tracker
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_DB ?= $(HANDOFF_TOP)/6_route.odb
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP)/6_route.spef
HANDOFF_CORR_DB ?= $(CORR)/6_route.odb
HANDOFF_CORR_SPEF ?= $(CORR)/6_route.spef

# each level's routed database, netlist, parasitics and the views it is timed with
HANDOFF_corr_part_DB = $(HANDOFF_CORR_DB)
HANDOFF_corr_part_NETLIST = $(CORR)/final.v
HANDOFF_corr_part_SPEF = $(HANDOFF_CORR_SPEF)
HANDOFF_corr_part_VIEWS = $(CORR_MACROS:%=$(LIB_DIR)/%.lib)
HANDOFF_dd_tracker_DB = $(HANDOFF_TOP_DB)
HANDOFF_dd_tracker_NETLIST = $(HANDOFF_TOP)/final.v
HANDOFF_dd_tracker_SPEF = $(HANDOFF_TOP_SPEF)
HANDOFF_dd_tracker_VIEWS = $(PART_VIEWS)/corr_part_SS.lib $(TOP_MACROS:%=$(LIB_DIR)/%.lib)

# mode, grade, files and session of a level in a set
# A shift session runs without GRADE, so that shift constraints that came to read it would stop there.
handoff_mode = $(if $(filter shift,$(1)),shift,func)
handoff_grade = $(filter-out shift,$(1))
handoff_stem = $(1)_$(call handoff_mode,$(2))
handoff_committed = constraints/$(call handoff_stem,$(1),$(2)).sdc
handoff_standalone = $(HANDOFF_SDC)/$(2)/$(call handoff_stem,$(1),$(2)).sdc
handoff_env = $(if $(call handoff_grade,$(2)),GRADE=$(call handoff_grade,$(2)),env -u GRADE) DESIGN=$(1) \
	MODE=$(call handoff_mode,$(2)) SPEF=$(HANDOFF_$(1)_SPEF) MACRO_LIBERTY="$(HANDOFF_$(1)_VIEWS)"

.PHONY: handoff-sdc handoff-sdc-slacks handoff-sdc-check handoff-sdc-paths handoff-sdc-fault handoff-budgets-fault

# each level and set from its routed database, with the committed SDC as the sign-off reads it
handoff-sdc:
	$(foreach set,$(HANDOFF_SDC_SETS),mkdir -p $(HANDOFF_SDC)/$(set); $(foreach level,$(HANDOFF_LEVELS),\
		rm -f $(call handoff_standalone,$(level),$(set)); \
		$(call handoff_env,$(level),$(set)) DB=$(HANDOFF_$(level)_DB) SDC=$(call handoff_committed,$(level),$(set)) \
			OUT=$(call handoff_standalone,$(level),$(set)) $(PNR) -log $(HANDOFF_SDC)/$(set)/$(level).log \
			scripts/handoff_sdc.tcl > /dev/null || \
			{ tail -n 3 $(HANDOFF_SDC)/$(set)/$(level).log; echo "handoff-sdc: $(level) $(set) failed"; exit 1; }; \
		grep -h ': -clock\| holds \|^grade ' $(HANDOFF_SDC)/$(set)/$(level).log | sed 's/^/$(level) $(set) /';))

# port slacks of the routed database with the committed SDC, against a plain timer session that reads only the
# kit's Liberty, the views, the netlist, the SPEF and the stand-alone SDC, both in the set's grade
# The router takes both corners in one session. OpenSTA (HANDOFF_TIMER=sta) gets one session a corner, since with
# two corners it gives the forwarded AXI clock the latency of one corner at both.
HANDOFF_TIMER ?= router
STA = sta -threads $(THREADS) -no_splash -exit
handoff_slacks = $(HANDOFF_SDC)/$(1)/slacks_$(or $(2),$(HANDOFF_TIMER))
handoff_report = $(call handoff_slacks,$(2),$(3))/$(call handoff_stem,$(1),$(2))
handoff_plain_router = $(call handoff_env,$(1),$(2)) NETLIST=$(HANDOFF_$(1)_NETLIST) SDC=$(call handoff_standalone,$(1),$(2)) \
	OUT=$(call handoff_report,$(1),$(2))_plain.txt $(PNR) -log $(call handoff_report,$(1),$(2))_plain.log \
	scripts/port_slacks.tcl > /dev/null
handoff_plain_sta = $(foreach corner,SS FF,$(call handoff_env,$(1),$(2)) NETLIST=$(HANDOFF_$(1)_NETLIST) CORNERS=$(corner) \
	SDC=$(call handoff_standalone,$(1),$(2)) OUT=$(call handoff_report,$(1),$(2))_plain_$(corner).txt \
	$(STA) scripts/port_slacks.tcl > $(call handoff_report,$(1),$(2))_plain_$(corner).log 2>&1 &&) true
handoff_plain_files_router = $(call handoff_report,$(1),$(2),router)_plain.txt
handoff_plain_files_sta = $(foreach corner,SS FF,$(call handoff_report,$(1),$(2),sta)_plain_$(corner).txt)
handoff_pairs = $(foreach level,$(HANDOFF_LEVELS),\
	--pair $(call handoff_report,$(level),$(2),$(1))_routed.txt $(call handoff_plain_files_$(1),$(level),$(2)))

handoff-sdc-slacks: handoff-sdc
	$(if $(filter router sta,$(HANDOFF_TIMER)),,$(error HANDOFF_TIMER names router or sta, not $(HANDOFF_TIMER)))
	$(foreach set,$(HANDOFF_SDC_SETS),rm -rf $(call handoff_slacks,$(set)); mkdir -p $(call handoff_slacks,$(set)); \
		$(foreach level,$(HANDOFF_LEVELS),\
		$(call handoff_env,$(level),$(set)) DB=$(HANDOFF_$(level)_DB) SDC=$(call handoff_committed,$(level),$(set)) \
			OUT=$(call handoff_report,$(level),$(set))_routed.txt \
			$(PNR) -log $(call handoff_report,$(level),$(set))_routed.log scripts/port_slacks.tcl > /dev/null || \
			{ tail -n 3 $(call handoff_report,$(level),$(set))_routed.log; \
			echo "handoff-sdc-slacks: $(level) $(set) on the routed database failed"; exit 1; }; \
		$(call handoff_plain_$(HANDOFF_TIMER),$(level),$(set)) || \
			{ tail -n 3 $(call handoff_report,$(level),$(set))_plain*.log; \
			echo "handoff-sdc-slacks: $(level) $(set) in the plain session failed"; exit 1; };))

# every port and corner within 2 ps of the routed database, one comparison a set
# Every set is compared before the target fails, so that one run shows every difference.
handoff-sdc-check: handoff-sdc-slacks
	status=0; \
	$(foreach set,$(HANDOFF_SDC_SETS),echo "handoff-sdc-check: $(set)"; python3 scripts/port_slacks.py --tolerance 2 \
		--out $(call handoff_slacks,$(set))/compare.txt $(call handoff_pairs,$(HANDOFF_TIMER),$(set)) || status=1;) \
	exit $$status

# a timed path in a plain OpenSTA session on every port that the committed constraints time, and on no other
# OpenSTA counts an output budget from its reference pin up to 41 ps more leniently than the router, so this compares
# only which ports and corners have a path.
handoff-sdc-paths:
	$(MAKE) --no-print-directory handoff-sdc-slacks HANDOFF_TIMER=sta
	status=0; \
	$(foreach set,$(HANDOFF_SDC_SETS),echo "handoff-sdc-paths: $(set)"; python3 scripts/port_slacks.py --paths-only \
		--out $(call handoff_slacks,$(set),sta)/paths.txt $(call handoff_pairs,sta,$(set)) || status=1;) \
	exit $$status

# the comparison seen to fail on a copy of the partition's func SDC of grade 1062 with one budget changed, on a report
# that lacks a port, on one cut short and on a pair of different grades; the check of timed paths on the top's shift
# SDC with the AXI gate's test pin left at test_mode's 1; and the writer on a grade block that sets a budget other than by a number
# and on a budget that reads its grade's variable as ${name}, a form that the writer leaves unresolved; and on the
# top's func SDC with the AXI gate's lookup loop left without the empty list that it starts from
HANDOFF_FAULT = $(HANDOFF_SDC)/fault
HANDOFF_ROUTED = $(call handoff_report,corr_part,1062)_routed.txt
handoff-sdc-fault: handoff-sdc-check
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	sed '/-max 470 $$south_inputs/s/-max 470/-max 460/' $(HANDOFF_SDC)/1062/corr_part_func.sdc > $(HANDOFF_FAULT)/corr_part_func.sdc
	! cmp -s $(HANDOFF_SDC)/1062/corr_part_func.sdc $(HANDOFF_FAULT)/corr_part_func.sdc
	$(call handoff_env,corr_part,1062) NETLIST=$(HANDOFF_corr_part_NETLIST) SDC=$(HANDOFF_FAULT)/corr_part_func.sdc \
		OUT=$(HANDOFF_FAULT)/budget_plain.txt $(PNR) -log $(HANDOFF_FAULT)/budget_plain.log scripts/port_slacks.tcl > /dev/null
	! python3 scripts/port_slacks.py --pair $(HANDOFF_ROUTED) $(HANDOFF_FAULT)/budget_plain.txt > $(HANDOFF_FAULT)/budget.txt
	grep -A 4 '^port-slacks FAIL' $(HANDOFF_FAULT)/budget.txt
	awk '/^rst_n input SS /{next} /^end /{print "end " $$2 - 1; next} {print}' $(HANDOFF_ROUTED) > $(HANDOFF_FAULT)/missing.txt
	! python3 scripts/port_slacks.py --pair $(HANDOFF_FAULT)/missing.txt $(HANDOFF_ROUTED) > $(HANDOFF_FAULT)/missing_report.txt
	grep -A 1 '^port-slacks FAIL' $(HANDOFF_FAULT)/missing_report.txt
	head -n -3 $(HANDOFF_ROUTED) > $(HANDOFF_FAULT)/cut.txt
	! python3 scripts/port_slacks.py --pair $(HANDOFF_FAULT)/cut.txt $(HANDOFF_ROUTED) > $(HANDOFF_FAULT)/cut_report.txt
	grep -A 1 '^port-slacks FAIL' $(HANDOFF_FAULT)/cut_report.txt
	! python3 scripts/port_slacks.py --pair $(HANDOFF_ROUTED) $(call handoff_report,corr_part,1250)_plain.txt \
		> $(HANDOFF_FAULT)/grades.txt
	grep -A 1 '^port-slacks FAIL' $(HANDOFF_FAULT)/grades.txt
	grep -q 'clock periods clk 941.00 in .*, clk 800.00 in' $(HANDOFF_FAULT)/grades.txt
	sed '/^set_case_analysis 0 \[get_pins {u_axi_clock_gate[^ ]*\/SE}\]$$/d' \
		$(HANDOFF_SDC)/shift/dd_tracker_shift.sdc > $(HANDOFF_FAULT)/dd_tracker_shift.sdc
	! cmp -s $(HANDOFF_SDC)/shift/dd_tracker_shift.sdc $(HANDOFF_FAULT)/dd_tracker_shift.sdc
	$(foreach corner,SS FF,$(call handoff_env,dd_tracker,shift) NETLIST=$(HANDOFF_dd_tracker_NETLIST) CORNERS=$(corner) \
		SDC=$(HANDOFF_FAULT)/dd_tracker_shift.sdc OUT=$(HANDOFF_FAULT)/held_plain_$(corner).txt \
		$(STA) scripts/port_slacks.tcl > $(HANDOFF_FAULT)/held_plain_$(corner).log 2>&1 &&) true
	! python3 scripts/port_slacks.py --paths-only --pair $(call handoff_report,dd_tracker,shift)_routed.txt \
		$(HANDOFF_FAULT)/held_plain_SS.txt $(HANDOFF_FAULT)/held_plain_FF.txt > $(HANDOFF_FAULT)/held.txt
	grep -A 2 '^port-slacks FAIL' $(HANDOFF_FAULT)/held.txt
	grep -q 'none in the plain session' $(HANDOFF_FAULT)/held.txt
	sed 's/^\( *set channel_budget\) 400$$/\1 [expr {$$period \/ 2}]/' constraints/corr_part_func.sdc > $(HANDOFF_FAULT)/computed.sdc
	! cmp -s constraints/corr_part_func.sdc $(HANDOFF_FAULT)/computed.sdc
	! $(call handoff_env,corr_part,1250) DB=$(HANDOFF_corr_part_DB) SDC=$(HANDOFF_FAULT)/computed.sdc \
		OUT=$(HANDOFF_FAULT)/computed_standalone.sdc $(PNR) -log $(HANDOFF_FAULT)/computed.log scripts/handoff_sdc.tcl > /dev/null
	grep "can't resolve to a number" $(HANDOFF_FAULT)/computed.log
	sed 's/-max $$channel_budget $$south_inputs/-max $${channel_budget} $$south_inputs/' constraints/corr_part_func.sdc \
		> $(HANDOFF_FAULT)/braced.sdc
	! cmp -s constraints/corr_part_func.sdc $(HANDOFF_FAULT)/braced.sdc
	! $(call handoff_env,corr_part,1250) DB=$(HANDOFF_corr_part_DB) SDC=$(HANDOFF_FAULT)/braced.sdc \
		OUT=$(HANDOFF_FAULT)/braced_standalone.sdc $(PNR) -log $(HANDOFF_FAULT)/braced.log scripts/handoff_sdc.tcl > /dev/null
	grep 'reads $${channel_budget}, which it does not set' $(HANDOFF_FAULT)/braced.log
	sed '/^set axi_gate {}$$/d' constraints/dd_tracker_func.sdc > $(HANDOFF_FAULT)/unset.sdc
	! cmp -s constraints/dd_tracker_func.sdc $(HANDOFF_FAULT)/unset.sdc
	! $(call handoff_env,dd_tracker,1250) DB=$(HANDOFF_dd_tracker_DB) SDC=$(HANDOFF_FAULT)/unset.sdc \
		OUT=$(HANDOFF_FAULT)/unset_standalone.sdc $(PNR) -log $(HANDOFF_FAULT)/unset.log scripts/handoff_sdc.tcl > /dev/null
	grep 'axi_gate is not set once to an empty list before the loop' $(HANDOFF_FAULT)/unset.log
	test ! -e $(HANDOFF_FAULT)/computed_standalone.sdc -a ! -e $(HANDOFF_FAULT)/braced_standalone.sdc \
		-a ! -e $(HANDOFF_FAULT)/unset_standalone.sdc
	@echo "handoff-sdc-fault: the comparison failed on all four faults, the check of timed paths on the held gate" \
		"and the writer on its three faults"

# the partition's port budgets of both grades, then the budget reader seen to fail on a value it can't work out, a
# grade block that sets a budget other than by a number, a command that it does not know, a mode that names no grade
# and a missing include
HANDOFF_BUDGETS = build/handoff_budgets
HANDOFF_BUDGET_FAULTS = unknown computed command grade include
handoff_budgets = python3 scripts/handoff.py --out $(HANDOFF_BUDGETS)/$(1) --budgets budgets.csv=$(2) > /dev/null
handoff_budget_sdc = sed 's|constraints/corr_part_func.sdc|$(HANDOFF_BUDGETS)/$(1).sdc|' signoff/corr_part_1250.toml \
	> $(HANDOFF_BUDGETS)/$(1).toml
handoff-budgets-fault:
	rm -rf $(HANDOFF_BUDGETS)
	mkdir -p $(HANDOFF_BUDGETS)
	$(call handoff_budgets,1250,signoff/corr_part_1250.toml)
	$(call handoff_budgets,1062,signoff/corr_part.toml)
	grep -q '^func,clock,,input,clk,period,,800,' $(HANDOFF_BUDGETS)/1250/budgets.csv
	grep -q '^func,max_delay,.*,1600,' $(HANDOFF_BUDGETS)/1250/budgets.csv
	test $$(grep -c '^func,delay,.*,0,400,0,400,' $(HANDOFF_BUDGETS)/1250/budgets.csv) = 6
	grep -q '^func,clock,,input,clk,period,,941,' $(HANDOFF_BUDGETS)/1062/budgets.csv
	grep -q '^func,max_delay,.*,1882,' $(HANDOFF_BUDGETS)/1062/budgets.csv
	test $$(grep -c '^func,delay,.*,0,470,0,470,' $(HANDOFF_BUDGETS)/1062/budgets.csv) = 6
	sed 's/-max $$channel_budget $$south_inputs/-max [lindex $$channel_budget 0] $$south_inputs/' \
		constraints/corr_part_func.sdc > $(HANDOFF_BUDGETS)/unknown.sdc
	sed 's/^\( *set channel_budget\) 400$$/\1 [expr {$$period \/ 2}]/' constraints/corr_part_func.sdc > $(HANDOFF_BUDGETS)/computed.sdc
	sed '/^set_load /i set_input_transition 20 $$south_inputs' constraints/corr_part_func.sdc > $(HANDOFF_BUDGETS)/command.sdc
	$(foreach fault,unknown computed command,! cmp -s constraints/corr_part_func.sdc $(HANDOFF_BUDGETS)/$(fault).sdc && \
		$(call handoff_budget_sdc,$(fault)) &&) true
	sed '/^vars = /d' signoff/corr_part_1250.toml > $(HANDOFF_BUDGETS)/grade.toml
	sed 's|"signoff/corr_part_layout.toml"|"signoff/corr_part_layout_missing.toml"|' signoff/corr_part_1250.toml \
		> $(HANDOFF_BUDGETS)/include.toml
	for fault in $(HANDOFF_BUDGET_FAULTS); do \
		! cmp -s signoff/corr_part_1250.toml $(HANDOFF_BUDGETS)/$$fault.toml || exit 1; \
		! python3 scripts/handoff.py --out $(HANDOFF_BUDGETS)/$$fault --budgets budgets.csv=$(HANDOFF_BUDGETS)/$$fault.toml \
			> $(HANDOFF_BUDGETS)/$$fault.txt || { echo "handoff-budgets-fault: the $$fault fault passed"; exit 1; }; \
		test ! -e $(HANDOFF_BUDGETS)/$$fault || exit 1; \
	done
	grep "can't work out \[lindex \$$channel_budget 0\]" $(HANDOFF_BUDGETS)/unknown.txt
	grep "can't resolve the speed grade block: GRADE 1250 holds set channel_budget \[expr" $(HANDOFF_BUDGETS)/computed.txt
	grep "can't read: set_input_transition" $(HANDOFF_BUDGETS)/command.txt
	grep "reads GRADE, which the mode's vars don't set" $(HANDOFF_BUDGETS)/grade.txt
	grep "missing signoff/corr_part_layout_missing.toml, which it includes" $(HANDOFF_BUDGETS)/include.txt
	@echo "handoff-budgets-fault: 800/400 ps and 941/470 ps read, and the reader failed on all five faults"

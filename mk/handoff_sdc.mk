# stand-alone constraints of both levels for the hand-off
# They default to the routed dd_tracker top and partition. The top's results folder, and each level's routed database
# and parasitics, can be pointed elsewhere.
HANDOFF_SDC = build/handoff_sdc
HANDOFF_SDC_MODES = func shift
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
handoff_env = DESIGN=$(1) MODE=$(2) SPEF=$(HANDOFF_$(1)_SPEF) MACRO_LIBERTY="$(HANDOFF_$(1)_VIEWS)"

.PHONY: handoff-sdc handoff-sdc-slacks handoff-sdc-check handoff-sdc-paths handoff-sdc-fault

# each level and mode from its routed database, with the committed SDC as the sign-off reads it
handoff-sdc:
	mkdir -p $(HANDOFF_SDC)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
		rm -f $(HANDOFF_SDC)/$(level)_$(mode).sdc; \
		$(call handoff_env,$(level),$(mode)) DB=$(HANDOFF_$(level)_DB) SDC=constraints/$(level)_$(mode).sdc \
			OUT=$(HANDOFF_SDC)/$(level)_$(mode).sdc $(PNR) -log $(HANDOFF_SDC)/$(level)_$(mode).log scripts/handoff_sdc.tcl > /dev/null || \
			{ tail -n 3 $(HANDOFF_SDC)/$(level)_$(mode).log; echo "handoff-sdc: $(level) $(mode) failed"; exit 1; }; \
		grep -h ': -clock\| holds ' $(HANDOFF_SDC)/$(level)_$(mode).log | sed 's/^/$(level) $(mode) /';))

# port slacks of the routed database with the committed SDC, against a plain timer session that reads only the
# kit's Liberty, the views, the netlist, the SPEF and the stand-alone SDC
# The router takes both corners in one session. OpenSTA (HANDOFF_TIMER=sta) gets one session a corner, since with
# two corners it gives the forwarded AXI clock the latency of one corner at both.
HANDOFF_TIMER ?= router
HANDOFF_SLACKS = $(HANDOFF_SDC)/slacks_$(HANDOFF_TIMER)
STA = sta -threads $(THREADS) -no_splash -exit
handoff_plain_router = $(call handoff_env,$(1),$(2)) NETLIST=$(HANDOFF_$(1)_NETLIST) \
	SDC=$(HANDOFF_SDC)/$(1)_$(2).sdc OUT=$(HANDOFF_SLACKS)/$(1)_$(2)_plain.txt \
	$(PNR) -log $(HANDOFF_SLACKS)/$(1)_$(2)_plain.log scripts/port_slacks.tcl > /dev/null
handoff_plain_sta = $(foreach corner,SS FF,$(call handoff_env,$(1),$(2)) NETLIST=$(HANDOFF_$(1)_NETLIST) CORNERS=$(corner) \
	SDC=$(HANDOFF_SDC)/$(1)_$(2).sdc OUT=$(HANDOFF_SLACKS)/$(1)_$(2)_plain_$(corner).txt \
	$(STA) scripts/port_slacks.tcl > $(HANDOFF_SLACKS)/$(1)_$(2)_plain_$(corner).log 2>&1 &&) true
handoff_plain_files_router = $(HANDOFF_SDC)/slacks_router/$(1)_$(2)_plain.txt
handoff_plain_files_sta = $(foreach corner,SS FF,$(HANDOFF_SDC)/slacks_sta/$(1)_$(2)_plain_$(corner).txt)
handoff_pairs = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	--pair $(HANDOFF_SDC)/slacks_$(1)/$(level)_$(mode)_routed.txt $(call handoff_plain_files_$(1),$(level),$(mode))))

handoff-sdc-slacks: handoff-sdc
	$(if $(filter router sta,$(HANDOFF_TIMER)),,$(error HANDOFF_TIMER names router or sta, not $(HANDOFF_TIMER)))
	rm -rf $(HANDOFF_SLACKS)
	mkdir -p $(HANDOFF_SLACKS)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
		$(call handoff_env,$(level),$(mode)) DB=$(HANDOFF_$(level)_DB) SDC=constraints/$(level)_$(mode).sdc \
			OUT=$(HANDOFF_SLACKS)/$(level)_$(mode)_routed.txt \
			$(PNR) -log $(HANDOFF_SLACKS)/$(level)_$(mode)_routed.log scripts/port_slacks.tcl > /dev/null || \
			{ tail -n 3 $(HANDOFF_SLACKS)/$(level)_$(mode)_routed.log; echo "handoff-sdc-slacks: $(level) $(mode) on the routed database failed"; exit 1; }; \
		$(call handoff_plain_$(HANDOFF_TIMER),$(level),$(mode)) || \
			{ tail -n 3 $(HANDOFF_SLACKS)/$(level)_$(mode)_plain*.log; echo "handoff-sdc-slacks: $(level) $(mode) in the plain session failed"; exit 1; };))

# every port and corner within 2 ps of the routed database
handoff-sdc-check: handoff-sdc-slacks
	python3 scripts/port_slacks.py --tolerance 2 --out $(HANDOFF_SLACKS)/compare.txt $(call handoff_pairs,$(HANDOFF_TIMER))

# a timed path in a plain OpenSTA session on every port that the committed constraints time, and on no other
# OpenSTA counts an output budget from its reference pin up to 41 ps more leniently than the router, so this compares
# only which ports and corners have a path.
handoff-sdc-paths:
	$(MAKE) --no-print-directory handoff-sdc-slacks HANDOFF_TIMER=sta
	python3 scripts/port_slacks.py --paths-only --out $(HANDOFF_SDC)/slacks_sta/paths.txt $(call handoff_pairs,sta)

# the comparison seen to fail on a copy of the partition's func SDC with one budget changed, on a report that lacks
# a port and on one cut short, and the check of timed paths on the top's shift SDC with test_mode held by case analysis
HANDOFF_FAULT = $(HANDOFF_SDC)/fault
HANDOFF_ROUTED = $(HANDOFF_SLACKS)/corr_part_func_routed.txt
handoff-sdc-fault: handoff-sdc-check
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	sed '/-max 470 $$south_inputs/s/-max 470/-max 460/' $(HANDOFF_SDC)/corr_part_func.sdc > $(HANDOFF_FAULT)/corr_part_func.sdc
	! cmp -s $(HANDOFF_SDC)/corr_part_func.sdc $(HANDOFF_FAULT)/corr_part_func.sdc
	$(call handoff_env,corr_part,func) NETLIST=$(HANDOFF_corr_part_NETLIST) SDC=$(HANDOFF_FAULT)/corr_part_func.sdc \
		OUT=$(HANDOFF_FAULT)/budget_plain.txt $(PNR) -log $(HANDOFF_FAULT)/budget_plain.log scripts/port_slacks.tcl > /dev/null
	! python3 scripts/port_slacks.py --pair $(HANDOFF_ROUTED) $(HANDOFF_FAULT)/budget_plain.txt > $(HANDOFF_FAULT)/budget.txt
	grep -A 4 '^port-slacks FAIL' $(HANDOFF_FAULT)/budget.txt
	awk '/^rst_n input SS /{next} /^end /{print "end " $$2 - 1; next} {print}' $(HANDOFF_ROUTED) > $(HANDOFF_FAULT)/missing.txt
	! python3 scripts/port_slacks.py --pair $(HANDOFF_FAULT)/missing.txt $(HANDOFF_ROUTED) > $(HANDOFF_FAULT)/missing_report.txt
	grep -A 1 '^port-slacks FAIL' $(HANDOFF_FAULT)/missing_report.txt
	head -n -3 $(HANDOFF_ROUTED) > $(HANDOFF_FAULT)/cut.txt
	! python3 scripts/port_slacks.py --pair $(HANDOFF_FAULT)/cut.txt $(HANDOFF_ROUTED) > $(HANDOFF_FAULT)/cut_report.txt
	grep -A 1 '^port-slacks FAIL' $(HANDOFF_FAULT)/cut_report.txt
	sed 's/^set_disable_timing \[get_ports test_mode\]$$/set_case_analysis 1 [get_ports test_mode]/' \
		$(HANDOFF_SDC)/dd_tracker_shift.sdc > $(HANDOFF_FAULT)/dd_tracker_shift.sdc
	! cmp -s $(HANDOFF_SDC)/dd_tracker_shift.sdc $(HANDOFF_FAULT)/dd_tracker_shift.sdc
	$(foreach corner,SS FF,$(call handoff_env,dd_tracker,shift) NETLIST=$(HANDOFF_dd_tracker_NETLIST) CORNERS=$(corner) \
		SDC=$(HANDOFF_FAULT)/dd_tracker_shift.sdc OUT=$(HANDOFF_FAULT)/held_plain_$(corner).txt \
		$(STA) scripts/port_slacks.tcl > $(HANDOFF_FAULT)/held_plain_$(corner).log 2>&1 &&) true
	! python3 scripts/port_slacks.py --paths-only --pair $(HANDOFF_SLACKS)/dd_tracker_shift_routed.txt \
		$(HANDOFF_FAULT)/held_plain_SS.txt $(HANDOFF_FAULT)/held_plain_FF.txt > $(HANDOFF_FAULT)/held.txt
	grep -A 2 '^port-slacks FAIL' $(HANDOFF_FAULT)/held.txt
	grep -q 'none in the plain session' $(HANDOFF_FAULT)/held.txt
	@echo "handoff-sdc-fault: the comparison failed on all three faults and the check of timed paths on the held gate"

# project checks on the built levels
# They judge the layouts as built and rebuild nothing, so each reads its inputs from the routed stages.
FLAT ?= build/flat
FLAT_CONSTRAINTS ?= constraints
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_MACROS = $(sort $(CORR_MACROS) $(TOP_MACROS))
FLAT_TOP ?= $(TOP)
FLAT_TOP_SPEF ?= $(FLAT_TOP)/6_route.spef
FLAT_PART_SPEF ?= $(CORR)/6_route.spef
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP)/final.v PART_NETLIST=$(CORR)/final.v \
	TOP_SPEF=$(FLAT_TOP_SPEF) PART_SPEF=$(FLAT_PART_SPEF) \
	MACRO_LEF="$(FLAT_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" MACRO_LIBERTY="$(FLAT_MACROS:%=$(LIB_DIR)/%.lib)"

.PHONY: flat-timing share-check sources-check signoff handoff

# supply sources of both levels' IR analysis against the routed layouts
# The top is fed at the bumps on its M9, and the partition where the top's M8 as drawn crosses its M5.
sources-check:
	python3 scripts/bump_sources.py $(TOP)/final.def --check signoff/dd_tracker_layout.toml
	python3 scripts/landing_points.py $(CORR)/final.def $(TOP)/final.def --check signoff/corr_part_layout.toml

# flat timing of both levels on their extracted parasitics, one session a mode and corner, in the grade of GRADE
# The register read path and the measurement formation keep 20 ps of setup at SS in the 1.25 GHz grade, since a
# later metal change there cannot move the cells' threshold voltage.
FLAT_GROUPS = register_read ^u_reg_file[.]read_ measurement_formation ^(u_track_predict[.]measurement|u_meas_out[.]|u_reg_file[.]status_)
FLAT_GROUP_MARGIN = $(if $(filter 1250,$(GRADE)),20,0)
flat-timing:
	mkdir -p $(FLAT)
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			rm -f $(FLAT)/$${mode}_$$corner/figures.txt; \
			$(FLAT_ENV) GROUPS="$(FLAT_GROUPS)" MODE=$$mode CORNER=$$corner SDC=$(FLAT_CONSTRAINTS)/dd_tracker_$$mode.sdc \
				OUT=$(FLAT)/$${mode}_$$corner $(PNR) -log $(FLAT)/$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null || \
				{ tail -n 3 $(FLAT)/$${mode}_$$corner.log; echo "flat-timing: the $$mode $$corner session failed"; exit 1; }; \
		done; \
	done
	python3 scripts/flat_check.py $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--groups register_read measurement_formation --group-margin $(FLAT_GROUP_MARGIN)

# flat timing of both grades
FLAT_1250 = build/flat_1250
.PHONY: flat-timing-grades
flat-timing-grades:
	$(MAKE) --no-print-directory flat-timing GRADE=1250 FLAT=$(FLAT_1250)
	$(MAKE) --no-print-directory flat-timing GRADE=1062 FLAT=$(FLAT)

# flat timing of both grades on the sign-off's own extraction of each level, in place of the router's, and the
# net capacitance of the two extractions compared. It reads the parasitics that the four sign-off runs of make
# signoff extracted, and judges the same limits. The sign-off extracts one corner and writes it for each, so the
# SS file serves both corners only if FF equals it.
FLAT_RC = build/flat_rc
.PHONY: flat-timing-signoff-rc
flat-timing-signoff-rc:
	for config in corr_part_1250 dd_tracker_1250 corr_part dd_tracker; do \
		spef=$(SIGNOFF_OUT)/$$config/parasitics; \
		test -s $$spef/SS.spef || { echo "flat-timing-signoff-rc: $$spef/SS.spef is missing: run make signoff first"; exit 1; }; \
		cmp -s $$spef/SS.spef $$spef/FF.spef || { echo "flat-timing-signoff-rc: $$spef/FF.spef differs from SS.spef"; exit 1; }; \
	done
	$(MAKE) --no-print-directory flat-timing GRADE=1250 FLAT=$(FLAT_RC)_1250 \
		FLAT_TOP_SPEF=$(SIGNOFF_OUT)/dd_tracker_1250/parasitics/SS.spef FLAT_PART_SPEF=$(SIGNOFF_OUT)/corr_part_1250/parasitics/SS.spef
	$(MAKE) --no-print-directory flat-timing GRADE=1062 FLAT=$(FLAT_RC) \
		FLAT_TOP_SPEF=$(SIGNOFF_OUT)/dd_tracker/parasitics/SS.spef FLAT_PART_SPEF=$(SIGNOFF_OUT)/corr_part/parasitics/SS.spef
	for pair in corr_part_1250:$(CORR) dd_tracker_1250:$(TOP) corr_part:$(CORR) dd_tracker:$(TOP); do \
		python3 scripts/spef_caps.py $(SIGNOFF_OUT)/$${pair%%:*}/parasitics/SS.spef $${pair#*:}/6_route.spef \
			--label "net capacitance, the router's extraction against $${pair%%:*}'s: " || exit 1; \
	done

# utilization of the partition, and SLVT and hold buffer shares of each level and of the die
# The tolerance on utilization covers the tree and the repairs that come after the floorplan sized the core.
SHARE_STAGE ?= 6_route
SHARE_TOP ?= $(TOP)
SHARE_TOP_STAGE ?= $(SHARE_STAGE)
share-check:
	mkdir -p $(FLAT)
	for level in $(CORR)/$(SHARE_STAGE) $(SHARE_TOP)/$(SHARE_TOP_STAGE); do \
		name=$$(basename $$(dirname $$level)); \
		DB=$$level.odb OUT=$(FLAT)/shares_$$name.txt \
			$(PNR) -log $(FLAT)/shares_$$name.log scripts/share_check.tcl > /dev/null || \
			{ tail -n 3 $(FLAT)/shares_$$name.log; echo "share-check: $$level failed"; exit 1; }; \
	done
	python3 scripts/share_check.py $(FLAT)/shares_corr_part.txt $(FLAT)/shares_$(notdir $(SHARE_TOP)).txt \
		--copies 4 --utilization 54 --tolerance 3 --slvt 25 --hold 10

# current of each bump in the top's sign-off IR run of each grade
.PHONY: bump-currents
bump-currents:
	for config in dd_tracker_1250 dd_tracker; do \
		python3 scripts/bump_currents.py $(SIGNOFF_OUT)/$$config $(TOP)/final.def > $(SIGNOFF_OUT)/bump_currents_$$config.txt || \
			{ tail -n 2 $(SIGNOFF_OUT)/bump_currents_$$config.txt; exit 1; }; \
		echo "$$config: $$(tail -n 1 $(SIGNOFF_OUT)/bump_currents_$$config.txt)"; \
	done

# every level from its sources to GDS, then the sign-off of each level in both grades with its figures recorded, the
# partition's runs first since each top names its own grade's partition run, then the project's checks
# A check that fails is noted and the rest still run.
SIGNOFF_OUT = build/signoff
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed_checks
SIGNOFF_CONFIGS = corr_part_1250 corr_part dd_tracker_1250 dd_tracker
PROJECT_CHECKS = flat-timing-grades share-check top-clock-report scan-check x-check latency-check bump-currents \
	spare-check spare-check-faults share-check-faults unit gating-check gating-check-fault
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) PART_STAGE=6_route synth place route gds part-views top-place top-cts top-route top-gds
	$(MAKE) sources-check || echo sources-check >> $(SIGNOFF_FAILED)
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml --record --out $(SIGNOFF_OUT)/$$config || echo $$config >> $(SIGNOFF_FAILED); \
	done
	for target in $(PROJECT_CHECKS); do \
		$(MAKE) PART_STAGE=6_route $$target || echo $$target >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff FAIL: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff PASS"

# hand-off of both levels in both speed grades: the views of the one layout, the stand-alone constraints and the
# partition's port budgets of each grade, and the reports that judged them, with a manifest
# It copies what the layout and sign-off runs left and rebuilds nothing but the stand-alone constraints, so a file that
# is missing, older than the layout it describes, or not the one that sign-off judged stops it.
HANDOFF = build/handoff
HANDOFF_MODES = func shift
HANDOFF_CONFIGS = corr_part_1250 corr_part dd_tracker_1250 dd_tracker
HANDOFF_FLAT_1250 = $(FLAT_1250)
HANDOFF_FLAT_1062 = $(FLAT)
SIGNOFF_CORNERS = SS TT FF
SIGNOFF_REPORTS = report.json power/instances.tsv ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),timing/$(mode)/$(corner)/setup.rpt timing/$(mode)/$(corner)/hold.rpt))
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach report,setup hold cross_hold,$(mode)_$(corner)/$(report).rpt))) \
	$(foreach group,register_read measurement_formation,func_SS/group_$(group).rpt)
PART_VIEW_FILES = corr_part.lef $(PART_CORNERS:%=corr_part_%.lib)
handoff_name = $(1)/$(1)_$(call handoff_mode,$(2))$(addprefix _,$(call handoff_grade,$(2))).sdc
handoff_level = $(if $(filter corr_part%,$(1)),$(CORR),$(TOP))
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_LEVELS),$(foreach set,$(HANDOFF_SDC_SETS),\
	$(call handoff_name,$(level),$(set))=$(call handoff_standalone,$(level),$(set))))

HANDOFF_FILES = \
	--from 'make top-gds' dd_tracker/dd_tracker.gds=$(TOP)/final.gds dd_tracker/dd_tracker.lef=$(TOP)/dd_tracker.lef \
	--from 'make top-route' dd_tracker/dd_tracker.v=$(TOP)/final.v dd_tracker/dd_tracker.spef=$(TOP)/6_route.spef \
	--from 'make part-views PART_STAGE=6_route' $(foreach view,$(PART_VIEW_FILES),corr_part/$(view)=$(PART_VIEWS)/$(view)) \
	--from 'make route' corr_part/corr_part.v=$(CORR)/final.v corr_part/corr_part.spef=$(CORR)/6_route.spef \
	--from 'make spare-list' corr_part/corr_part_spares.csv=$(SPARE_LISTS)/corr_part_spares.csv \
		dd_tracker/dd_tracker_spares.csv=$(SPARE_LISTS)/dd_tracker_spares.csv \
	--from 'make handoff-sdc' $(HANDOFF_SDC_FILES) \
	--from committed dd_tracker/htree.tcl=$(TOP_FLOW)/htree.tcl dd_tracker/clock_figures.tcl=$(TOP_FLOW)/clock_figures.tcl \
	$(foreach config,$(HANDOFF_CONFIGS),--from 'signoff run signoff/$(config).toml' \
		$(foreach report,$(SIGNOFF_REPORTS),reports/signoff/$(config)/$(report)=$(SIGNOFF_OUT)/$(config)/$(report))) \
	--from 'make flat-timing-grades' \
		$(foreach grade,$(HANDOFF_GRADES),$(foreach report,$(FLAT_REPORTS),reports/flat/$(grade)/$(report)=$(HANDOFF_FLAT_$(grade))/$(report))) \
	--from 'make top-clock-report' reports/clock_report.txt=$(TOP)/reports/clock_report.txt \
	--from 'make handoff-sdc-check' \
		$(foreach set,$(HANDOFF_SDC_SETS),reports/handoff_sdc_check_$(set).txt=$(HANDOFF_SDC)/$(set)/slacks_router/compare.txt)

# The partition's views come from its routed layout and parasitics, and the top is laid out on them. The top's GDS holds
# the partition's final one. Constraints and reports come after the layout they describe or judge, and after the
# committed constraints they read. The clock report also reads the views, and each top's sign-off reads the
# partition's sign-off report of its grade.
HANDOFF_ORDER = \
	$(foreach input,$(CORR)/6_route.odb $(CORR)/6_route.spef,corr_part/corr_part.lef=$(input) 'corr_part/corr_part_*.lib=$(input)') \
	corr_part/corr_part.v=$(CORR)/6_route.odb corr_part/corr_part.spef=$(CORR)/6_route.odb \
	corr_part/corr_part_spares.csv=$(CORR)/final.def dd_tracker/dd_tracker_spares.csv=$(TOP)/final.def \
	$(foreach input,$(CORR)/6_route.odb $(CORR)/6_route.spef,'corr_part/corr_part_*.sdc=$(input)') \
	$(foreach view,$(PART_VIEW_FILES),dd_tracker/dd_tracker.v=$(PART_VIEWS)/$(view)) \
	$(foreach view,dd_tracker.v dd_tracker.spef dd_tracker.lef dd_tracker.gds,dd_tracker/$(view)=$(TOP)/6_route.odb) \
	$(foreach input,$(TOP)/6_route.odb $(TOP)/6_route.spef $(PART_VIEWS)/corr_part_SS.lib $(PART_VIEWS)/corr_part_FF.lib,\
		'dd_tracker/dd_tracker_*.sdc=$(input)') \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach set,$(HANDOFF_SDC_SETS),\
		$(call handoff_name,$(level),$(set))=$(call handoff_committed,$(level),$(set)))) \
	dd_tracker/dd_tracker.gds=$(CORR)/final.gds \
	$(foreach config,$(HANDOFF_CONFIGS),$(foreach input,final.gds final.def,'reports/signoff/$(config)/*=$(call handoff_level,$(config))/$(input)')) \
	'reports/signoff/dd_tracker_1250/*=$(SIGNOFF_OUT)/corr_part_1250/report.json' \
	'reports/signoff/dd_tracker/*=$(SIGNOFF_OUT)/corr_part/report.json' \
	$(foreach input,$(TOP)/final.v $(TOP)/6_route.spef $(CORR)/final.v $(CORR)/6_route.spef,'reports/flat/*=$(input)') \
	$(foreach mode,$(FLAT_MODES),'reports/flat/*/$(mode)_*=$(FLAT_CONSTRAINTS)/dd_tracker_$(mode).sdc') \
	reports/clock_report.txt=$(TOP)/6_route.odb $(foreach view,$(PART_VIEW_FILES),reports/clock_report.txt=$(PART_VIEWS)/$(view)) \
	$(foreach set,$(HANDOFF_SDC_SETS),$(foreach level,$(HANDOFF_LEVELS),\
		reports/handoff_sdc_check_$(set).txt=$(call handoff_standalone,$(level),$(set))))

# Each sign-off report names the digest of every layout and constraint file it read, so it must name the layout files
# handed off and the committed constraints that the stand-alone ones are written from.
HANDOFF_JUDGED = \
	$(foreach config,$(filter corr_part%,$(HANDOFF_CONFIGS)),\
		$(foreach input,$(CORR)/final.gds $(CORR)/final.def $(HANDOFF_MODES:%=constraints/corr_part_%.sdc),\
			reports/signoff/$(config)/report.json=$(input))) \
	$(foreach config,$(filter dd_tracker%,$(HANDOFF_CONFIGS)),\
		$(foreach input,$(TOP)/final.gds $(TOP)/final.def $(CORR)/final.gds $(PART_VIEW_FILES:%=$(PART_VIEWS)/%) \
			$(HANDOFF_MODES:%=constraints/dd_tracker_%.sdc),reports/signoff/$(config)/report.json=$(input)))

handoff:
	$(MAKE) handoff-sdc-check
	$(MAKE) spare-list
	python3 scripts/handoff.py --out $(HANDOFF) $(HANDOFF_FILES) $(HANDOFF_ORDER:%=--after %) $(HANDOFF_JUDGED:%=--judged %) \
		--budgets corr_part/corr_part_port_budgets_1250.csv=signoff/corr_part_1250.toml \
		--budgets corr_part/corr_part_port_budgets_1062.csv=signoff/corr_part.toml \
		--note 'one layout serves both speed grades: files named 1250 are of the 1.25 GHz grade (800 ps, sign-off runs corr_part_1250 and dd_tracker_1250), files named 1062 of the 1.0625 GHz grade (941 ps, sign-off runs corr_part and dd_tracker), and the shift constraints serve both' \
		--note 'the SRAMs have typical views only, so the figures that rest on them (memory paths, power, IR drop) are estimates' \
		--note 'the kit has one RC set, so the SPEF of each level serves the SS, TT and FF corners'

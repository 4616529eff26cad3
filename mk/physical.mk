# project checks on the built levels
# They judge the layouts as built and rebuild nothing, so each reads its inputs from the routed stages.
FLAT ?= build/flat
FLAT_CONSTRAINTS ?= constraints
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_MACROS = $(sort $(CORR_MACROS) $(TOP_MACROS))
FLAT_TOP ?= $(TOP)
FLAT_TOP_SPEF ?= $(FLAT_TOP)/6_route.spef
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP)/final.v PART_NETLIST=$(CORR)/final.v \
	TOP_SPEF=$(FLAT_TOP_SPEF) PART_SPEF=$(CORR)/6_route.spef \
	MACRO_LEF="$(FLAT_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" MACRO_LIBERTY="$(FLAT_MACROS:%=$(LIB_DIR)/%.lib)"

.PHONY: flat-timing share-check sources-check signoff handoff

# supply sources of both levels' IR analysis against the routed layouts
# The top is fed at the bumps on its M9, and the partition where the top's M8 as drawn crosses its M5.
sources-check:
	python3 scripts/bump_sources.py $(TOP)/final.def --check signoff/dd_tracker.toml
	python3 scripts/landing_points.py $(CORR)/final.def $(TOP)/final.def --check signoff/corr_part.toml

# flat timing of both levels on their extracted parasitics, one session a mode and corner
flat-timing:
	mkdir -p $(FLAT)
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			rm -f $(FLAT)/$${mode}_$$corner/figures.txt; \
			$(FLAT_ENV) MODE=$$mode CORNER=$$corner SDC=$(FLAT_CONSTRAINTS)/dd_tracker_$$mode.sdc OUT=$(FLAT)/$${mode}_$$corner \
				$(PNR) -log $(FLAT)/$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null || \
				{ tail -n 3 $(FLAT)/$${mode}_$$corner.log; echo "flat-timing: the $$mode $$corner session failed"; exit 1; }; \
		done; \
	done
	python3 scripts/flat_check.py $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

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

# current of each bump in the top's sign-off IR run
.PHONY: bump-currents
bump-currents:
	python3 scripts/bump_currents.py $(SIGNOFF_OUT)/dd_tracker $(TOP)/final.def > $(SIGNOFF_OUT)/bump_currents.txt || \
		{ tail -n 2 $(SIGNOFF_OUT)/bump_currents.txt; exit 1; }
	tail -n 1 $(SIGNOFF_OUT)/bump_currents.txt

# every level from its sources to GDS, the sign-off of each with its figures recorded, then the project's checks on
# the top and the unit benches
# A check that fails is noted and the rest still run.
SIGNOFF_OUT = build/signoff
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed_checks
PROJECT_CHECKS = scan-check x-check latency-check bump-currents
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) PART_STAGE=6_route synth place route gds part-views top-place top-cts top-route top-gds
	$(MAKE) sources-check || echo sources-check >> $(SIGNOFF_FAILED)
	signoff run signoff/corr_part.toml --record --out $(SIGNOFF_OUT)/corr_part || echo corr_part >> $(SIGNOFF_FAILED)
	signoff run signoff/dd_tracker.toml --record --out $(SIGNOFF_OUT)/dd_tracker || echo dd_tracker >> $(SIGNOFF_FAILED)
	$(MAKE) flat-timing || echo flat-timing >> $(SIGNOFF_FAILED)
	$(MAKE) share-check || echo share-check >> $(SIGNOFF_FAILED)
	$(MAKE) PART_STAGE=6_route top-clock-report || echo top-clock-report >> $(SIGNOFF_FAILED)
	for target in $(PROJECT_CHECKS) spare-check spare-check-faults share-check-faults unit; do \
		$(MAKE) PART_STAGE=6_route $$target || echo $$target >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff FAIL: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff PASS"

# hand-off of both levels: views, stand-alone constraints, port budgets and the reports that judged them, with a
# manifest
# It copies what the layout and sign-off runs left and rebuilds nothing but the stand-alone constraints, so a file that
# is missing, older than the layout it describes, or not the one that sign-off judged stops it.
HANDOFF = build/handoff
HANDOFF_MODES = func shift
SIGNOFF_CORNERS = SS TT FF
SIGNOFF_REPORTS = report.json ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),timing/$(mode)/$(corner)/setup.rpt timing/$(mode)/$(corner)/hold.rpt))
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach report,setup hold cross_hold,$(mode)_$(corner)/$(report).rpt)))
PART_VIEW_FILES = corr_part.lef $(PART_CORNERS:%=corr_part_%.lib)
HANDOFF_SDC_FILES = $(foreach level,dd_tracker corr_part,$(foreach mode,$(HANDOFF_MODES),$(level)/$(level)_$(mode).sdc))

HANDOFF_FILES = \
	--from 'make top-gds' dd_tracker/dd_tracker.gds=$(TOP)/final.gds dd_tracker/dd_tracker.lef=$(TOP)/dd_tracker.lef \
	--from 'make top-route' dd_tracker/dd_tracker.v=$(TOP)/final.v dd_tracker/dd_tracker.spef=$(TOP)/6_route.spef \
	--from 'make part-views PART_STAGE=6_route' $(foreach view,$(PART_VIEW_FILES),corr_part/$(view)=$(PART_VIEWS)/$(view)) \
	--from 'make route' corr_part/corr_part.v=$(CORR)/final.v corr_part/corr_part.spef=$(CORR)/6_route.spef \
	--from 'make spare-list' corr_part/corr_part_spares.csv=$(SPARE_LISTS)/corr_part_spares.csv \
		dd_tracker/dd_tracker_spares.csv=$(SPARE_LISTS)/dd_tracker_spares.csv \
	--from 'make handoff-sdc' $(foreach file,$(HANDOFF_SDC_FILES),$(file)=$(HANDOFF_SDC)/$(notdir $(file))) \
	--from committed dd_tracker/htree.tcl=$(TOP_FLOW)/htree.tcl dd_tracker/clock_figures.tcl=$(TOP_FLOW)/clock_figures.tcl \
	--from 'signoff run signoff/corr_part.toml' \
		$(foreach report,$(SIGNOFF_REPORTS),reports/signoff/corr_part/$(report)=$(SIGNOFF_OUT)/corr_part/$(report)) \
	--from 'signoff run signoff/dd_tracker.toml' \
		$(foreach report,$(SIGNOFF_REPORTS),reports/signoff/dd_tracker/$(report)=$(SIGNOFF_OUT)/dd_tracker/$(report)) \
	--from 'make flat-timing' $(foreach report,$(FLAT_REPORTS),reports/flat/$(report)=$(FLAT)/$(report)) \
	--from 'make top-clock-report' reports/clock_report.txt=$(TOP)/reports/clock_report.txt \
	--from 'make handoff-sdc-check' reports/handoff_sdc_check.txt=$(HANDOFF_SDC)/slacks_router/compare.txt

# The partition's views come from its routed layout and parasitics, and the top is laid out on them. The top's GDS holds
# the partition's final one. Constraints and reports come after the layout they describe or judge, and the clock report
# also reads the views.
HANDOFF_ORDER = \
	$(foreach input,$(CORR)/6_route.odb $(CORR)/6_route.spef,corr_part/corr_part.lef=$(input) 'corr_part/corr_part_*.lib=$(input)') \
	corr_part/corr_part.v=$(CORR)/6_route.odb corr_part/corr_part.spef=$(CORR)/6_route.odb \
	corr_part/corr_part_spares.csv=$(CORR)/final.def dd_tracker/dd_tracker_spares.csv=$(TOP)/final.def \
	$(foreach input,$(CORR)/6_route.odb $(CORR)/6_route.spef,'corr_part/corr_part_*.sdc=$(input)') \
	$(foreach view,$(PART_VIEW_FILES),dd_tracker/dd_tracker.v=$(PART_VIEWS)/$(view)) \
	$(foreach view,dd_tracker.v dd_tracker.spef dd_tracker.lef dd_tracker.gds,dd_tracker/$(view)=$(TOP)/6_route.odb) \
	$(foreach input,$(TOP)/6_route.odb $(TOP)/6_route.spef $(PART_VIEWS)/corr_part_SS.lib $(PART_VIEWS)/corr_part_FF.lib,\
		'dd_tracker/dd_tracker_*.sdc=$(input)') \
	$(foreach file,$(HANDOFF_SDC_FILES),$(file)=constraints/$(notdir $(file))) \
	dd_tracker/dd_tracker.gds=$(CORR)/final.gds \
	$(foreach input,final.gds final.def,'reports/signoff/corr_part/*=$(CORR)/$(input)' 'reports/signoff/dd_tracker/*=$(TOP)/$(input)') \
	$(foreach input,$(TOP)/final.v $(TOP)/6_route.spef $(CORR)/final.v $(CORR)/6_route.spef,'reports/flat/*=$(input)') \
	reports/clock_report.txt=$(TOP)/6_route.odb $(foreach view,$(PART_VIEW_FILES),reports/clock_report.txt=$(PART_VIEWS)/$(view)) \
	$(foreach file,$(HANDOFF_SDC_FILES),reports/handoff_sdc_check.txt=$(HANDOFF_SDC)/$(notdir $(file)))

# Each sign-off report names the digest of every layout file it read, so it must name those handed off.
HANDOFF_JUDGED = $(foreach input,$(CORR)/final.gds $(CORR)/final.def,reports/signoff/corr_part/report.json=$(input)) \
	$(foreach input,$(TOP)/final.gds $(TOP)/final.def $(CORR)/final.gds $(PART_VIEW_FILES:%=$(PART_VIEWS)/%),\
		reports/signoff/dd_tracker/report.json=$(input))

handoff:
	$(MAKE) handoff-sdc-check
	$(MAKE) spare-list
	python3 scripts/handoff.py --out $(HANDOFF) $(HANDOFF_FILES) $(HANDOFF_ORDER:%=--after %) $(HANDOFF_JUDGED:%=--judged %) \
		--budgets corr_part/corr_part_port_budgets.csv=signoff/corr_part.toml \
		--note 'the kit has one RC set, so the SPEF of each level serves the SS, TT and FF corners'

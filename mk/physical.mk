# project checks on the built levels
# They judge the layouts as built and rebuild nothing, so each reads its inputs from the routed stages.
FLAT ?= build/flat
FLAT_CONSTRAINTS ?= constraints
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_MACROS = $(sort $(CORR_MACROS) $(TOP_MACROS))
FLAT_ENV = TOP_NETLIST=$(TOP)/final.v PART_NETLIST=$(CORR)/final.v \
	TOP_SPEF=$(TOP)/6_route.spef PART_SPEF=$(CORR)/6_route.spef \
	MACRO_LEF="$(FLAT_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" MACRO_LIBERTY="$(FLAT_MACROS:%=$(LIB_DIR)/%.lib)"

.PHONY: flat-timing share-check signoff handoff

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
share-check:
	mkdir -p $(FLAT)
	for level in $(CORR) $(TOP); do \
		DB=$$level/$(SHARE_STAGE).odb OUT=$(FLAT)/shares_$$(basename $$level).txt \
			$(PNR) -log $(FLAT)/shares_$$(basename $$level).log scripts/share_check.tcl > /dev/null || \
			{ tail -n 3 $(FLAT)/shares_$$(basename $$level).log; echo "share-check: $$level failed"; exit 1; }; \
	done
	python3 scripts/share_check.py $(FLAT)/shares_corr_part.txt $(FLAT)/shares_dd_tracker.txt \
		--copies 4 --utilization 54 --tolerance 3 --slvt 25 --hold 10

# every level from its sources to GDS, the sign-off of each level, then the project's checks
# A check that fails is noted and the rest still run. Checks kept in other includes run where they exist.
SIGNOFF_OUT = build/signoff
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed_checks
PROJECT_CHECKS = scan-check x-check latency-check
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) PART_STAGE=6_route synth place route gds part-views top-place top-cts top-route top-gds
	signoff run signoff/corr_part.toml --out $(SIGNOFF_OUT)/corr_part || echo corr_part >> $(SIGNOFF_FAILED)
	signoff run signoff/dd_tracker.toml --out $(SIGNOFF_OUT)/dd_tracker || echo dd_tracker >> $(SIGNOFF_FAILED)
	$(MAKE) flat-timing || echo flat-timing >> $(SIGNOFF_FAILED)
	$(MAKE) share-check || echo share-check >> $(SIGNOFF_FAILED)
	$(MAKE) PART_STAGE=6_route top-clock-report || echo top-clock-report >> $(SIGNOFF_FAILED)
	for target in $(PROJECT_CHECKS); do \
		if $(MAKE) -n $$target 2>&1 | grep -q "No rule to make target '$$target'"; then \
			echo "$$target: no such target, skipped"; \
		else \
			$(MAKE) $$target || echo $$target >> $(SIGNOFF_FAILED); \
		fi; \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff FAIL: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff PASS"

# hand-off views of both levels, with a manifest of their sources
HANDOFF = build/handoff
HANDOFF_VIEWS = dd_tracker.gds=$(TOP)/final.gds corr_part.lef=$(PART_LEF) \
	$(foreach corner,$(PART_CORNERS),corr_part_$(corner).lib=$(PART_VIEWS)/corr_part_$(corner).lib) \
	dd_tracker.v=$(TOP)/final.v corr_part.v=$(CORR)/final.v \
	dd_tracker.spef=$(TOP)/6_route.spef corr_part.spef=$(CORR)/6_route.spef \
	$(foreach level,dd_tracker corr_part,$(foreach mode,func shift,$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc)) \
	htree.tcl=$(TOP_FLOW)/htree.tcl clock_figures.tcl=$(TOP_FLOW)/clock_figures.tcl

# The partition's views come from its routed layout, the top is laid out on them, and its GDS holds the
# partition's final one.
HANDOFF_ORDER = $(foreach view,corr_part.lef $(PART_CORNERS:%=corr_part_%.lib),$(view)=$(CORR)/6_route.odb) \
	dd_tracker.v=$(PART_LIB) dd_tracker.gds=$(CORR)/final.gds dd_tracker.gds=$(TOP)/6_route.odb
handoff:
	python3 scripts/handoff.py --out $(HANDOFF) $(HANDOFF_ORDER:%=--after %) $(HANDOFF_VIEWS)

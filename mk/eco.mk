# release 1.1: the functional ECO on the routed top of release 1.0
# The released sources stay as they are. The ECO's changes are patches, applied in this order to a copy.
ECO_NAME = dd_tracker_eco1
ECO_SRC = build/eco1
ECO = build/$(ECO_NAME)
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch eco/tests.patch)
ECO_BASE = $(wildcard rtl/*.sv macros/*.v model/*.py tb/*.sv tests/*/* tests/cases/*/*)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_BASE) mk/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl macros model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# the patched top resynthesized as release 1.0's was, the netlist that the ECO's equivalence is judged against
ECO_RTL = $(TOP_RTL:rtl/%=$(ECO_SRC)/rtl/%)

.PHONY: eco-synth
eco-synth: $(ECO)/synth.v

$(ECO)/synth/dd_tracker.v: $(ECO_SRC)/applied $(TOP_SDC) $(PART_LIB) tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO)/synth
	$(TOP_ENV) RESULTS=$(ECO) $(SYNTH) top=dd_tracker sdc=$(TOP_SDC) out=$(ECO)/synth $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1

$(ECO)/synth.v: $(ECO)/synth/dd_tracker.v
	cp $< $@

# ECO stage on the released routed top
# It reads release 1.0's database and parasitics, and writes a database after each of its steps.
ECO_ENV = $(TOP_ENV) RESULTS=$(ECO) RELEASE=$(TOP)

.PHONY: eco-route
eco-route: $(ECO)/7_4_route.odb

$(ECO)/7_4_route.odb: $(TOP)/6_route.odb $(TOP)/6_route.spef $(TOP_FLOW)/eco1.tcl $(TOP_CLOCK)
	mkdir -p $(ECO)/reports
	$(ECO_ENV) $(PNR) -log $(ECO)/7_eco.log $(TOP_FLOW)/eco1.tcl > /dev/null

# a session of the ECO's routed top for reading paths: make eco-shell SCRIPT=file.tcl
.PHONY: eco-shell
eco-shell:
	$(ECO_ENV) $(PNR) $(SCRIPT)

# GDS of the ECO's top with the partitions merged, as for release 1.0
.PHONY: eco-gds
eco-gds: $(ECO)/final.gds

$(ECO)/final.gds: $(ECO)/7_4_route.odb $(CORR)/final.gds scripts/stream_gds.py scripts/merge_gds.py
	klayout -zz -r scripts/stream_gds.py -rd design=dd_tracker -rd def=$(ECO)/final.def -rd out=$(ECO)/streamed.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(PART_LEF) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" -rd gds="$(TOP_GDS)" \
		-rd empty="fake.*|corr_part" > $(ECO)/final_gds.log 2>&1
	klayout -zz -r scripts/merge_gds.py -rd top=$(ECO)/streamed.gds -rd def=$(ECO)/final.def -rd blocks=$(CORR)/final.gds -rd out=$@ \
		>> $(ECO)/final_gds.log 2>&1

# the project's checks on the ECO's layout and patched RTL
# Each runs the release's check on the ECO's files, with its outputs apart from those of release 1.0.
ECO_FLAT = build/flat_eco1
ECO_CHECK_DIR = build/checks_eco1
ECO_CHECK_RTL = $(ECO_SRC)/rtl/dd_pkg.sv $(filter-out $(ECO_SRC)/rtl/dd_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)) \
	$(wildcard $(ECO_SRC)/macros/*.v)
ECO_CHECKS = eco-flat-timing eco-share-check eco-clock-report eco-scan-check eco-x-check eco-latency-check eco-bump-currents

.PHONY: eco-checks $(ECO_CHECKS)
eco-checks: $(ECO_CHECKS)

eco-flat-timing:
	$(MAKE) flat-timing FLAT=$(ECO_FLAT) FLAT_TOP=$(ECO) FLAT_TOP_SPEF=$(ECO)/7_4_route.spef

eco-share-check:
	$(MAKE) share-check FLAT=$(ECO_FLAT) SHARE_TOP=$(ECO) SHARE_TOP_STAGE=7_4_route

eco-clock-report: $(ECO)/7_4_route.odb scripts/clock_report.tcl $(TOP_CLOCK)
	$(ECO_ENV) STAGE=7_4_route $(PNR) -log $(ECO)/clock_report.log scripts/clock_report.tcl > /dev/null

eco-scan-check:
	$(MAKE) scan-check CHECK_DIR=$(ECO_CHECK_DIR) SCAN_PART_NETLIST=$(CORR)/final.v SCAN_TOP_NETLIST=$(ECO)/final.v

eco-x-check: eco-src
	$(MAKE) x-check CHECK_DIR=$(ECO_CHECK_DIR) CHECK_RTL="$(ECO_CHECK_RTL)"

eco-latency-check: eco-src
	$(MAKE) latency-check CHECK_DIR=$(ECO_CHECK_DIR) CHECK_RTL="$(ECO_CHECK_RTL)"

# abstract of the ECO's top, the view that the SoC places
$(ECO)/dd_tracker.lef: $(ECO)/7_4_route.odb $(TOP_FLOW)/abstract.tcl
	$(ECO_ENV) STAGE=7_4_route $(PNR) -log $(ECO)/abstract.log $(TOP_FLOW)/abstract.tcl > /dev/null

eco-gds: $(ECO)/dd_tracker.lef

eco-bump-currents:
	python3 scripts/bump_currents.py $(SIGNOFF_OUT)/$(ECO_NAME) $(ECO)/final.def > $(SIGNOFF_OUT)/bump_currents_$(ECO_NAME).txt || \
		{ tail -n 2 $(SIGNOFF_OUT)/bump_currents_$(ECO_NAME).txt; exit 1; }
	tail -n 1 $(SIGNOFF_OUT)/bump_currents_$(ECO_NAME).txt

# picture of the ECO's routed top
.PHONY: eco-picture
eco-picture: $(ECO)/7_4_route.odb $(TOP_FLOW)/eco1_picture.tcl
	$(ECO_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/eco1_picture.tcl > $(ECO)/reports/picture.log 2>&1

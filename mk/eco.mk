# release 2.1: the metal-only change on the routed top of release 2.0
# The released sources are locked, so the change's RTL, model, bench, case and test changes are patches,
# applied in this order to a copy.
ECO_NAME = dd_tracker_eco2
ECO_SRC = build/eco2
ECO = build/$(ECO_NAME)
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch eco/tests.patch)
ECO_BASE = $(wildcard rtl/*.sv macros/*.v model/*.py tb/*.sv tests/*/* tests/cases/*/* tests/unit/*/*)

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_BASE) mk/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl macros model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# the patched top resynthesized as release 2.0's was, the netlist that the change's equivalence is judged
# against
ECO_RTL = $(TOP_RTL:rtl/%=$(ECO_SRC)/rtl/%)

eco-synth: $(ECO)/synth/dd_tracker.v

$(ECO)/synth/dd_tracker.v: $(ECO_SRC)/applied $(TOP_SDC) $(PART_LIB) tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO)/synth
	$(TOP_ENV) RESULTS=$(ECO) $(SYNTH) top=dd_tracker sdc=$(TOP_SDC) out=$(ECO)/synth $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1

# the change's map onto the spare cells of the 2.0 top
ECO_MAP = $(ECO)/eco2_map.tsv

.PHONY: eco-map eco-map-fault eco-route eco-gds eco-shell eco-picture

eco-map: $(ECO_MAP)

$(ECO_MAP): $(TOP)/final.v $(TOP)/final.def $(PART_LEF) scripts/eco_map.py
	mkdir -p $(ECO)
	python3 scripts/eco_map.py $(TOP)/final.v $(TOP)/final.def --liberty $(LIBERTY) --partition-lef $(PART_LEF) --out $@

# the map's proof of a matched net, seen to pass on the ID decode and to fail on the same net taken for the
# read of the register region, which differs from it only at addresses other than ID's
eco-map-fault: $(TOP)/final.v
	python3 scripts/eco_map.py $(TOP)/final.v $(TOP)/final.def --liberty $(LIBERTY) --partition-lef $(PART_LEF) \
		--out /dev/null --prove _05908_=id_read_n
	! python3 scripts/eco_map.py $(TOP)/final.v $(TOP)/final.def --liberty $(LIBERTY) --partition-lef $(PART_LEF) \
		--out /dev/null --prove _05908_=read_in_register_n
	@echo "eco-map-fault: PASS, the proof fails on a net matched to the wrong decode"

# the change on the routed 2.0 top, a database after each step
# It runs only on a rebuild whose layouts equal those of release 2.0.
ECO_ENV = $(TOP_ENV) RESULTS=$(ECO) RELEASE_TOP=$(TOP) ECO_MAP=$(ECO_MAP)
ECO_WIRES = $(TOP_FLOW)/eco2_wires.tcl

eco-route: $(ECO)/7_3_route.odb

$(ECO)/start_check.txt: $(TOP)/final.def $(TOP)/final.gds $(CORR)/final.def $(CORR)/final.gds $(RELEASE_DIGESTS) \
		scripts/layout_digest.py
	mkdir -p $(ECO)
	$(MAKE) --no-print-directory eco-start-check > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(ECO)/7_1_rewire.odb: $(TOP)/6_route.odb $(ECO_MAP) $(TOP_FLOW)/eco2.tcl $(ECO_WIRES) $(ECO)/start_check.txt
	$(ECO_ENV) $(PNR) -log $(ECO)/7_1_rewire.log $(TOP_FLOW)/eco2.tcl > /dev/null

$(ECO)/7_2_scratch.odb: $(ECO)/7_1_rewire.odb $(TOP_FLOW)/eco2_route.tcl $(ECO_WIRES)
	$(ECO_ENV) $(PNR) -log $(ECO)/7_2_scratch.log $(TOP_FLOW)/eco2_route.tcl > /dev/null

$(ECO)/7_3_route.odb: $(ECO)/7_2_scratch.odb $(TOP_FLOW)/eco2_splice.tcl $(ECO_WIRES) $(TOP_CLOCK)
	$(ECO_ENV) $(PNR) -log $(ECO)/7_3_route.log $(TOP_FLOW)/eco2_splice.tcl > /dev/null

# a session of the 2.1 top for reading paths: make eco-shell SCRIPT=file.tcl
eco-shell:
	$(ECO_ENV) $(PNR) $(SCRIPT)

# GDS of the 2.1 top with the partitions merged, and its abstract
eco-gds: $(ECO)/final.gds $(ECO)/dd_tracker.lef

$(ECO)/final.gds: $(ECO)/7_3_route.odb $(CORR)/final.gds scripts/stream_gds.py scripts/merge_gds.py
	klayout -zz -r scripts/stream_gds.py -rd design=dd_tracker -rd def=$(ECO)/final.def -rd out=$(ECO)/streamed.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(PART_LEF) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" -rd gds="$(TOP_GDS)" \
		-rd empty="fake.*|corr_part" > $(ECO)/final_gds.log 2>&1
	klayout -zz -r scripts/merge_gds.py -rd top=$(ECO)/streamed.gds -rd def=$(ECO)/final.def -rd blocks=$(CORR)/final.gds -rd out=$@ \
		>> $(ECO)/final_gds.log 2>&1

$(ECO)/dd_tracker.lef: $(ECO)/7_3_route.odb $(TOP_FLOW)/abstract.tcl
	$(ECO_ENV) STAGE=7_3_route $(PNR) -log $(ECO)/abstract.log $(TOP_FLOW)/abstract.tcl > /dev/null

# picture of the 2.1 top
eco-picture: $(ECO)/7_3_route.odb $(TOP_FLOW)/picture.tcl
	$(ECO_ENV) STAGE=7_3_route QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl \
		> $(ECO)/reports/picture.log 2>&1

# the netlist that the 2.1 top's equivalence is judged against: the resynthesized patched top, with the
# spare cells that the change left as they were placed in 2.0
$(ECO)/synth.v: $(ECO)/synth/dd_tracker.v $(TOP)/3_reserve.v $(ECO)/7_1_rewire.odb scripts/eco_synth_spares.py
	python3 scripts/eco_synth_spares.py $(ECO)/synth/dd_tracker.v $(TOP)/3_reserve.v $(ECO)/spares_used.csv $(ECO_MAP) --out $@

eco-synth: $(ECO)/synth.v

# unit benches of the measurement port and the STATUS flags, run on the patched copy
# A bench passes only on its PASS line and a clean exit. One that stops with no verdict fails.
ECO_UNIT_OUT ?= build/eco2_unit
ECO_UNIT_BENCHES = meas_out status_flag

.PHONY: eco-unit eco-cases-check

eco-unit: $(ECO_SRC)/applied
	@mkdir -p $(ECO_UNIT_OUT); \
	status=0; \
	for bench in $(ECO_UNIT_BENCHES); do \
		BUILD_DIR=$(abspath $(ECO_UNIT_OUT)) bash $(ECO_SRC)/tests/unit/run_$$bench.sh > $(ECO_UNIT_OUT)/$$bench.log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && grep -q "^PASS $$bench\$$" $(ECO_UNIT_OUT)/$$bench.log; then \
			echo "PASS $$bench"; \
		else \
			status=1; \
			grep -m 5 "^FAIL cycle" $(ECO_UNIT_OUT)/$$bench.log; \
			if grep -q "^FAIL $$bench" $(ECO_UNIT_OUT)/$$bench.log; then \
				echo "FAIL $$bench, see $(ECO_UNIT_OUT)/$$bench.log"; \
			else \
				echo "FAIL $$bench: no verdict (exit $$code), see $(ECO_UNIT_OUT)/$$bench.log"; \
			fi; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-unit FAIL"; exit 1; fi; \
	echo "eco-unit PASS"

# the patched model's own tests, then eco/cases.patch and the copy's cases against the patched generator
eco-cases-check: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/model/test_model.py
	sh scripts/eco2_cases.sh --check

# the project's checks on the 2.1 top
# Each runs the release's check on the change's files, with its outputs apart from those of release 2.0.
ECO_FLAT = build/flat_eco2
ECO_CHECK_DIR = build/checks_eco2
ECO_CHECK_RTL = $(ECO_SRC)/rtl/dd_pkg.sv $(filter-out $(ECO_SRC)/rtl/dd_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)) \
	$(wildcard $(ECO_SRC)/macros/*.v)
ECO_SIGNOFF = $(SIGNOFF_OUT)/$(ECO_NAME)
ECO_USED = $(ECO)/spares_used.csv
ECO_CHECKS = eco-flat-timing eco-share-check eco-clock-report eco-scan-check eco-x-check eco-latency-check \
	eco-bump-currents eco-spare-check eco-spare-check-faults eco-unit eco-goal-check

.PHONY: eco-checks $(ECO_CHECKS) eco-spare-list
eco-checks: $(ECO_CHECKS)

eco-flat-timing:
	$(MAKE) flat-timing FLAT=$(ECO_FLAT) FLAT_TOP=$(ECO) FLAT_TOP_SPEF=$(ECO)/7_3_route.spef

eco-share-check:
	$(MAKE) share-check FLAT=$(ECO_FLAT) SHARE_TOP=$(ECO) SHARE_TOP_STAGE=7_3_route SHARE_TOP_USED=$(ECO_USED)

eco-clock-report: $(ECO)/7_3_route.odb scripts/clock_report.tcl $(TOP_CLOCK)
	$(ECO_ENV) STAGE=7_3_route $(PNR) -log $(ECO)/clock_report.log scripts/clock_report.tcl > /dev/null

eco-scan-check:
	$(MAKE) scan-check CHECK_DIR=$(ECO_CHECK_DIR) SCAN_PART_NETLIST=$(CORR)/final.v SCAN_TOP_NETLIST=$(ECO)/final.v

eco-x-check: eco-src
	$(MAKE) x-check CHECK_DIR=$(ECO_CHECK_DIR) CHECK_RTL="$(ECO_CHECK_RTL)" XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv

eco-latency-check: eco-src
	$(MAKE) latency-check CHECK_DIR=$(ECO_CHECK_DIR) CHECK_RTL="$(ECO_CHECK_RTL)"

eco-bump-currents:
	python3 scripts/bump_currents.py $(ECO_SIGNOFF) $(ECO)/final.def > $(SIGNOFF_OUT)/bump_currents_$(ECO_NAME).txt || \
		{ tail -n 2 $(SIGNOFF_OUT)/bump_currents_$(ECO_NAME).txt; exit 1; }
	tail -n 1 $(SIGNOFF_OUT)/bump_currents_$(ECO_NAME).txt

# spare cells of the 2.1 top, those that the change took counted as its logic, and of the unchanged partition
ECO_SPARE_TOP = --level dd_tracker --def $(ECO)/final.def --reference $(SPARE_TOP_REFERENCE) $(SPARE_TOP_LEF:%=--lef %) \
	$(if $(SPARE_TOP_CLUSTERS),--clusters $(SPARE_TOP_CLUSTERS)) --used $(ECO_USED)

eco-spare-check:
	status=0; \
	python3 scripts/spare_check.py --level corr_part --def $(SPARE_PART_DEF) --reference $(SPARE_PART_REFERENCE) \
		$(SPARE_PART_LEF:%=--lef %) --clusters $(SPARE_PART_CLUSTERS) $(SPARE_PART_LISTED:%=--listed-reach %) || status=1; \
	python3 scripts/spare_check.py $(ECO_SPARE_TOP) || status=1; \
	exit $$status

# The check must fail when the list names a spare that the change left tied, and when it leaves out one that
# the change took.
ECO_SPARE_FAULTS = build/spare_faults_eco2
eco-spare-check-faults:
	mkdir -p $(ECO_SPARE_FAULTS)
	{ cat $(ECO_USED); echo "spare_36_clk_buf,BUFx2_ASAP7_75t_R,none,unused"; } > $(ECO_SPARE_FAULTS)/extra.csv
	head -n -1 $(ECO_USED) > $(ECO_SPARE_FAULTS)/short.csv
	! python3 scripts/spare_check.py $(subst $(ECO_USED),$(ECO_SPARE_FAULTS)/extra.csv,$(ECO_SPARE_TOP)) \
		> $(ECO_SPARE_FAULTS)/extra.txt
	grep "^FAIL used" $(ECO_SPARE_FAULTS)/extra.txt
	! python3 scripts/spare_check.py $(subst $(ECO_USED),$(ECO_SPARE_FAULTS)/short.csv,$(ECO_SPARE_TOP)) \
		> $(ECO_SPARE_FAULTS)/short.txt
	grep "^FAIL" $(ECO_SPARE_FAULTS)/short.txt
	@echo "eco-spare-check-faults: PASS, the spare check fails on both wrong lists of used spares"

# spare cells left and used, for the hand-off
eco-spare-list: eco-spare-check
	mkdir -p $(SPARE_LISTS)
	python3 scripts/spare_check.py $(ECO_SPARE_TOP) --list $(SPARE_LISTS)/dd_tracker_eco2_spares.csv > /dev/null
	wc -l $(SPARE_LISTS)/dd_tracker_eco2_spares.csv

# the sign-off goal on rerouted nets is the count of changed nets that the stage listed before routing
eco-goal-check: $(ECO)/7_1_rewire.odb
	listed=$$(grep -c . $(ECO)/reports/eco2_changed_nets.txt); \
	goal=$$(awk '/figure = "nets_rerouted"/ { found = 1 } found && /^max/ { print $$3; exit }' signoff/dd_tracker_eco2.toml); \
	echo "changed nets listed $$listed, nets_rerouted goal $$goal"; \
	test -n "$$goal" -a "$$listed" = "$$goal"

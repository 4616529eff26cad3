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

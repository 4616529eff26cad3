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

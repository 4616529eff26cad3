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

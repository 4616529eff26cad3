# release 1.1: the ECO's own unit benches, run on the patched copy that make eco-src makes
# eco-unit runs both and fails if either fails; ECO_UNIT_OUT takes their builds and logs.
ECO_UNIT_OUT ?= build/eco1_unit
ECO_UNIT_BENCHES = meas_out status_flag

.PHONY: eco-unit eco-cases-check

eco-unit: eco-src
	@mkdir -p $(ECO_UNIT_OUT); \
	status=0; \
	for bench in $(ECO_UNIT_BENCHES); do \
		ECO_SRC=$(ECO_SRC) BUILD_DIR=$(abspath $(ECO_UNIT_OUT)) \
			bash $(ECO_SRC)/tests/unit/run_$$bench.sh > $(ECO_UNIT_OUT)/$$bench.log 2>&1 || status=1; \
		grep -e "^PASS" -e "^FAIL" $(ECO_UNIT_OUT)/$$bench.log || echo "FAIL $$bench: no verdict, see $(ECO_UNIT_OUT)/$$bench.log"; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-unit FAIL"; exit 1; fi; \
	echo "eco-unit PASS"

# eco/cases.patch is the patched generator's output, and the copy's cases are its own generator's
eco-cases-check: eco-src
	sh tests/eco1_cases.sh --check

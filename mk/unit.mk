# unit benches of the measurement port, the STATUS flags, power-on reset and map reads outside a hold, on rtl/
# A bench passes only on its PASS line and a clean exit. One that stops with no verdict fails.
UNIT_OUT ?= build/unit
UNIT_BENCHES = meas_out status_flag por_reset map_read

.PHONY: unit

unit:
	@mkdir -p $(UNIT_OUT); \
	status=0; \
	for bench in $(UNIT_BENCHES); do \
		BUILD_DIR=$(abspath $(UNIT_OUT)) bash tests/unit/run_$$bench.sh > $(UNIT_OUT)/$$bench.log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && grep -q "^PASS $$bench\$$" $(UNIT_OUT)/$$bench.log; then \
			echo "PASS $$bench"; \
		else \
			status=1; \
			grep -m 5 "^FAIL cycle" $(UNIT_OUT)/$$bench.log; \
			if grep -q "^FAIL $$bench" $(UNIT_OUT)/$$bench.log; then \
				echo "FAIL $$bench, see $(UNIT_OUT)/$$bench.log"; \
			else \
				echo "FAIL $$bench: no verdict (exit $$code), see $(UNIT_OUT)/$$bench.log"; \
			fi; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "unit FAIL"; exit 1; fi; \
	echo "unit PASS"

# clock gates' passed edges in the sustained workload, against the bounds in tests/gating/bounds.txt
GATING_BUILD ?= build/gating
GATING_JOBS ?= 4
GATING_FAULT = $(GATING_BUILD)/fault
GATING_FAULT_GATE = u_code_store.u_sram.u_macro_clock_gate

.PHONY: gating-check gating-check-fault

gating-check:
	python3 scripts/gating_check.py --build $(GATING_BUILD)/check --jobs $(GATING_JOBS)

# the check on a copy of the RTL whose code store macro gate is held open
# Its function is unchanged, since the macro takes its access enable as well, so the bench passes and
# only the gate's count can fail the check.
gating-check-fault:
	rm -rf $(GATING_FAULT)
	mkdir -p $(GATING_FAULT)
	cp -r rtl $(GATING_FAULT)/rtl
	patch -s -d $(GATING_FAULT)/rtl -p1 < tests/gating/sram_1rw_256x128_gate_open.patch
	python3 scripts/gating_check.py --build $(GATING_FAULT) --rtl $(GATING_FAULT)/rtl --jobs $(GATING_JOBS) \
		> $(GATING_FAULT)/check.log 2>&1; \
		code=$$?; \
		cat $(GATING_FAULT)/check.log; \
		if [ $$code -eq 0 ]; then echo "gating-check-fault FAIL: the check passed with $(GATING_FAULT_GATE) held open"; exit 1; fi; \
		grep -q '^gating-check FAIL: gate $(GATING_FAULT_GATE) passed [0-9]* edges outside its bound' $(GATING_FAULT)/check.log \
			|| { echo "gating-check-fault FAIL: the check did not name $(GATING_FAULT_GATE)"; exit 1; }; \
		echo "gating-check-fault PASS: the check failed on $(GATING_FAULT_GATE) held open"

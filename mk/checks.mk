# checks of the netlists and of the RTL in simulation
CHECK_DIR = build/checks
CHECK_RTL = rtl/dd_pkg.sv $(filter-out rtl/dd_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard macros/*.v tests/models/*.v)
VERILATOR_CHECK = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4

.PHONY: scan-check x-check latency-check checks

checks: scan-check x-check latency-check

# scan shift through every chain, the partition alone and the top with its partitions flat
# The newest netlist of each level is taken, which is the last stage run unless an earlier stage was run again.
SCAN = $(CHECK_DIR)/scan
SCAN_PART_NETLIST ?= $(firstword $(shell ls -t $(CORR)/final.v $(CORR)/4_place.v 2>/dev/null))
SCAN_TOP_NETLIST ?= $(firstword $(shell ls -t $(TOP)/final.v $(TOP)/5_place.v 2>/dev/null))
SCAN_MODELS = $(SCAN)/cells.v tests/scan/clock_gate_model.sv tests/scan/strong_clock_gate_model.sv tests/scan/tap_cell_model.sv $(wildcard macros/fake*.v)

$(SCAN)/cells.v: scripts/gen_cell_models.py
	mkdir -p $(SCAN)
	python3 scripts/gen_cell_models.py $@ $(LIBERTY)

# The partition is built once as a block of its own, which keeps the build near a minute and a half.
# The simulator's hierarchical makefile names the block's model and its wrapper as two targets of one rule,
# so a parallel build can verilate the block twice at once and compile a half-written header (seen in CI on
# release 3.0's candidate). The models are therefore made first in one serial pass, and only the C++ is
# compiled in parallel.
SCAN_VERILATE = verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --hierarchical --threads 1 \
	-CFLAGS -O0 --top-module scan_tb -Mdir $(SCAN)/obj -o scan_sim
scan-check: $(SCAN)/cells.v
	@test -n "$(SCAN_PART_NETLIST)" -a -n "$(SCAN_TOP_NETLIST)" || { echo "scan check: no placed netlist of both levels"; exit 1; }
	@echo "scan check on $(SCAN_PART_NETLIST) and $(SCAN_TOP_NETLIST)"
	python3 scripts/scan_check.py structure --part $(SCAN_PART_NETLIST) --top $(SCAN_TOP_NETLIST) \
		--models $(SCAN_MODELS) --out $(SCAN)/chains.json
	rm -rf $(SCAN)/obj
	{ $(SCAN_VERILATE) tests/scan/scan.vlt tests/scan/scan_tb.sv $(SCAN_MODELS) $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) \
		&& $(MAKE) -C $(SCAN)/obj -f Vscan_tb_hier.mk -j 4 hier_build; } > $(SCAN)/build.log 2>&1 \
		|| { grep -e %Error -e 'error:' $(SCAN)/build.log | head -20; echo "scan check: build failed, see $(SCAN)/build.log"; exit 1; }
	@test "$$(grep -c '^- Verilator: Built from .* into [1-9]' $(SCAN)/build.log)" -eq 2 \
		|| { echo "scan check: the partition and the bench were not each verilated once, see $(SCAN)/build.log"; exit 1; }
	$(SCAN)/obj/scan_sim +trace=$(SCAN)/trace.txt > $(SCAN)/run.log 2>&1
	python3 scripts/scan_check.py compare --chains $(SCAN)/chains.json --trace $(SCAN)/trace.txt

# control outputs known after the resets, in the four-state simulator
XCHECK = $(CHECK_DIR)/xcheck
XCHECK_ARGS ?=
XCHECK_BENCH ?= tests/xcheck/xcheck_tb.sv

x-check:
	@test -n "$(FOUR_STATE_SIM)" || { echo "x-check: FOUR_STATE_SIM names no simulator (tools/tools.mk)"; exit 1; }
	mkdir -p $(XCHECK)
	$(FOUR_STATE_SIM) --top xcheck_tb $(CHECK_RTL) $(XCHECK_BENCH) $(XCHECK_ARGS) > $(XCHECK)/run.log 2>&1; \
		grep -e '^ERROR' -e '^x-check' $(XCHECK)/run.log; grep -q '^x-check PASS' $(XCHECK)/run.log

# broadcast and map-to-NCO latency on the workload case
LATENCY = $(CHECK_DIR)/latency
LATENCY_SOURCES ?= $(CHECK_RTL)
LATENCY_ARGS ?=

latency-check:
	mkdir -p $(LATENCY)
	$(VERILATOR_CHECK) --top-module latency_tb -Mdir $(LATENCY)/obj -o latency_sim $(LATENCY_SOURCES) \
		tests/latency/latency_tb.sv > $(LATENCY)/build.log 2>&1 \
		|| { grep %Error $(LATENCY)/build.log | head -20; echo "latency check: build failed, see $(LATENCY)/build.log"; exit 1; }
	$(LATENCY)/obj/latency_sim $(LATENCY_ARGS) > $(LATENCY)/run.log 2>&1; \
		grep -e '^ERROR' -e '^latency' $(LATENCY)/run.log; grep -q '^latency PASS' $(LATENCY)/run.log

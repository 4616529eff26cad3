THREADS = 4

SYNTH = gatesyn tools/synth.tcl threads=$(THREADS)
PNR = laypnr -threads $(THREADS) -no_splash -exit
EQUIV = eqcheck --config
REFERENCE = gatesyn ref --threads $(THREADS)
FOUR_STATE_SIM = poppy sim

# installed tools
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy

.PHONY: tools-check
tools-check:
	@missing=0; \
	for command in $(TOOL_COMMANDS); do \
		if ! command -v $$command > /dev/null; then \
			echo "tools-check: $$command is not installed or not on PATH"; \
			missing=1; \
		fi; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "tools-check: $(TOOL_COMMANDS) found"

# This include is read first, so its rule would become make's default goal.
# Clearing the goal hands the default back to the first target of the including makefile.
.DEFAULT_GOAL :=

THREADS = 4

SYNTH = gatesyn tools/synth.tcl threads=$(THREADS)
PNR = laypnr -threads $(THREADS) -no_splash -exit
EQUIV = eqcheck --config
REFERENCE = gatesyn ref --threads $(THREADS)
FOUR_STATE_SIM = poppy sim

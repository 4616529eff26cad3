THREADS = 4

SYNTH = gatesyn tools/synth.tcl threads=$(THREADS)
PNR = laypnr -threads $(THREADS) -no_splash -exit
EQUIV = eqcheck --config
EQUIV_JOB = tools/equiv_netlists.yaml

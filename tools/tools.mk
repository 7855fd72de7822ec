# synthesis
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# place and route, which takes OpenROAD's command line
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# simulation, compiled and run at once
SIMULATE = poppy sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) --seed $(SEED)

# equivalence
PROVE = eqcheck

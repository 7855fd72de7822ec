# synthesis
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# place and route, which takes OpenROAD's command line
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# simulation, compiled and run at once
SIMULATE = poppy sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) --seed $(SEED)

# equivalence
PROVE = eqcheck

# a session of the router that a stage starts for a check of its own
export LAYOUT_SESSION = laypnr -exit -no_splash -threads $(THREADS)

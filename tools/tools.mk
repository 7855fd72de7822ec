# synthesis
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# place and route, which takes OpenROAD's command line
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# simulation, compiled and run at once
SIMULATE = poppy sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) --seed $(SEED)

# equivalence
PROVE = eqcheck

# A session of the router that a stage starts for a check of its own. Its
# timing does not depend on the thread count, and at 8 threads one such
# session held 14.6 GB beside the stage's own, against 4.5 GB at 2.
export LAYOUT_SESSION = laypnr -exit -no_splash -threads 2

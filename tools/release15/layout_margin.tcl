# release 1.5's hold repair, which pads only the ends that miss, for the
# hold margin stage of release 1.6
source tools/release15/hold.tcl

# as at the hold stage, later repairs may rebuild the few cones of the paths
# that miss
set_opt_config -keep_logic 0

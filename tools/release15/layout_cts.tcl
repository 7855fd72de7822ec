# release 1.2's hook, then release 1.5's hold repair
source tools/release12/layout_cts.tcl
source tools/release15/hold.tcl

# The clock tree stage's setup repair keeps the synthesized logic: on 1.5's
# layouts it wrote 11,000 cones anew where 1.2's took 392, 1,800 more
# cells and 0.75 mW at the workload.
set_opt_config -keep_logic 1

# The ends that still miss after the repair may have their logic rebuilt,
# and only those.
proc after_setup_repair {margin} {
    set_opt_config -keep_logic 0
    repair_timing -setup -setup_margin $margin
    set_opt_config -keep_logic 1
}

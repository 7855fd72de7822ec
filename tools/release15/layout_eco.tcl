# release 1.2's hook, then release 1.5's hold repair
source tools/release12/layout_eco.tcl
source tools/release15/hold.tcl

# The clock tree stage keeps the synthesized logic, which the database
# carries on; later repairs may rebuild the few cones of the paths that miss.
set_opt_config -keep_logic 0

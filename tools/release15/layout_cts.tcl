# release 1.2's hook, then release 1.5's hold repair
source tools/release12/layout_cts.tcl
source tools/release15/hold.tcl

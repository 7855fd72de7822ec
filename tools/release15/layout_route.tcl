# release 1.5's hold repair
source tools/release15/hold.tcl

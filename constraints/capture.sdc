set here [file dirname [info script]]
source [file join $here clocks.sdc]

# reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# clock gates follow their enables while the chains capture
set_case_analysis 0 [get_ports scan_en]
# The tester holds every reset pin released during at-speed capture, so that
# no reset reaches the bypassed synchronizers between launch and capture.
# The reset paths are timed in func.
set_case_analysis 1 [get_ports {rst_n reg_rst_n trst_n}]

source [file join $here environment.sdc]
source [file join $here interfaces.sdc]
source [file join $here crossings.sdc]

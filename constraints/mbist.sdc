set here [file dirname [info script]]
source [file join $here clocks.sdc]

# scan mode off
set_case_analysis 0 [get_ports test_mode]
# clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Every collar multiplexer is held on the test side, so that the memory test
# paths are timed alone. The select flops drive QN, so 0 there selects the test side.
set_case_analysis 0 [get_pins {*.u_collar.bist_select*/QN}]

source [file join $here environment.sdc]
source [file join $here interfaces.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]

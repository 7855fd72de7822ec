set here [file dirname [info script]]
source [file join $here clocks.sdc]

# scan mode off
set_case_analysis 0 [get_ports test_mode]
# clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join $here environment.sdc]
source [file join $here interfaces.sdc]
source [file join $here resets.sdc]
source [file join $here crossings.sdc]

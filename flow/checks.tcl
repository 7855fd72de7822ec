set stage_input $::env(CHECK_DB)
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set block [ord::get_db_block]
set out [open $::env(CHECK_OUT) w]
set routed_stage [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]

# parasitics of the stage
if {$routed_stage} {
    extract_layout
} else {
    estimate_parasitics -placement
}

# timing ends
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set names [lmap line [regexp -all -inline -line {^\s+\S+$} $unconstrained] {string trim $line}]
set endpoints [llength $names]
set listing [open $::env(CHECK_OUT).unconstrained w]
puts $listing [join $names \n]
close $listing
puts $out "unconstrained_endpoints $endpoints"

# macros inside the core, placed and apart
set core [$block getCoreArea]
set illegal 0
set boxes {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {![$inst isPlaced]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            incr illegal
        }
    }
    lappend boxes $box
}
puts $out "illegal_macros $illegal"

# supply pins on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unconnected
            }
        }
    }
}
puts $out "unconnected_supply_pins $unconnected"

# signal nets without wires, once the design is routed
set unrouted 0
if {$routed_stage} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts $out "unrouted_nets $unrouted"
}

# markers of the router's rule check
if {[info exists ::env(CHECK_DRC)] && $::env(CHECK_DRC) ne ""} {
    set stream [open $::env(CHECK_DRC)]
    set markers [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    puts $out "router_violations $markers"
}

# slew and load violators on the routed wires, with scan_en and test_mode
# free, since sign-off limits them at every pin whatever the mode; this
# reads the functional constraints, as the first session of the check does
if {$routed_stage && ![info exists ::env(MODE_SDC)]} {
    puts $out "electrical_violators [regexp -all {VIOLATED} [electrical_violators {}]]"
}

# slack at this stage and corner, in ps
puts $out "setup_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $out "hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $out

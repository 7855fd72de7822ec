# Clock leaves that a spare register may join in a metal-only fix, one corner
# a session (SPARE_LIBS, SPARE_CORNER): nets whose loads are flip-flop clock
# pins alone, none of them a port register, with the clock gate above each.
foreach lib $::env(SPARE_LIBS) {
    read_liberty $lib
}
read_db $::env(SPARE_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPARE_SPEF)
set corner $::env(SPARE_CORNER)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# port registers
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|reg_clk|tck)$}]
set port_registers {}
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_registers [get_full_name [$pin instance]] 1
}

# the clock gate above a driver, or - for a free-running leaf
proc gate_above {inst} {
    for {set hops 0} {$hops < 40} {incr hops} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set above ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set above $net
            }
        }
        if {$above eq "" || [llength [$above getBTerms]]} {
            return -
        }
        set inst ""
        foreach iterm [$above getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            return -
        }
    }
    error "spare leaves: no root within 40 cells above [$inst getName]"
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict lappend leaves [get_full_name $net] $pin
    }
}

set out [open $::env(SPARE_OUT) w]
set kept 0
foreach name [lsort [dict keys $leaves]] {
    set pins [dict get $leaves $name]
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || $loads != [llength $pins]} {
        continue
    }
    set arrivals {}
    set worst_slew 0.0
    set eligible 1
    foreach pin $pins {
        set inst [$pin instance]
        if {[dict exists $port_registers [get_full_name $inst]] || ![string match *DF* [get_property $inst ref_name]]} {
            set eligible 0
            break
        }
        lappend arrivals [get_property $pin arrival_max_rise]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    if {!$eligible || ![llength $arrivals]} {
        continue
    }
    set box [$driver getBBox]
    puts $out [format "leaf %s %s %s %.2f %.2f %d %.1f %.1f %s" $name [$driver getName] [gate_above $driver] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $worst_slew $corner]
    incr kept
}
close $out
if {$kept == 0} {
    error "spare leaves: no leaf qualifies at $corner"
}
puts "spare leaves: $kept leaves at $corner"

# Each macro is clocked ahead of the registers that drive its inputs: its
# gate, found behind the tree's buffers on the macro clock net, takes its
# clock from one buffer level further up until the lead is reached. The
# lead is read at the fast corner on the estimates at hand.
proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {$master eq $::clock_root_cell || $master in $::clock_buffer_cells}]
}

proc min_arrival {pin} {
    return [get_property $pin arrival_min_rise]
}

proc median_of {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# the gate behind a macro clock pin, or NULL
proc macro_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[regexp $::clock_gate_pattern [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_tree_buffer $inst]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc macro_lead {macro clock_pin} {
    set arrivals {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] \
            -startpoints_only] {
        if {[$start is_top_level_port]} {
            continue
        }
        set cell [$start instance]
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            lappend arrivals [min_arrival $pin]
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    return [expr {[median_of $arrivals] - [min_arrival [get_pins [$macro getName]/[[$clock_pin getMTerm] getName]]]}]
}

proc macro_setup_slack {macro} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc least_lead {macros} {
    set least ""
    foreach entry $macros {
        set value [macro_lead {*}$entry]
        if {$value ne "" && ($least eq "" || $value < $least)} {
            set least $value
        }
    }
    return $least
}

proc move_gate_clock {name net} {
    set clock_pin [[[ord::get_db_block] findInst $name] findITerm $::clock_gate_clock_pin]
    $clock_pin disconnect
    $clock_pin connect $net
}

# A gate taken up the tree brings its wire to a net of an upper level,
# whose buffer was sized for the loads that the tree builder gave it. On
# trial G three gates on a level-2 net of 152 um took its slew to 139 ps
# and made its whole branch late, a port register 75 ps after the mean at
# the clock tree stage. The buffer that drives such a net is sized up,
# through the tree's cells and then the root's, while its slew is over the
# clock slew limit.
proc size_tree_driver {net} {
    set sizes [lsort -unique -command compare_drive [concat $::clock_buffer_cells [list $::clock_root_cell]]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        return
    }
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set from [[$inst getMaster] getName]
    while {[get_property $pin slew_max] > $::clock_slew_limit} {
        set next [lindex $sizes [expr {[lsearch -exact $sizes [[$inst getMaster] getName]] + 1}]]
        if {$next eq ""} {
            break
        }
        $inst swapMaster [[ord::get_db] findMaster $next]
        estimate_parasitics -placement
    }
    if {[[$inst getMaster] getName] ne $from} {
        puts [format "macro clock: %s sized from %s to %s, slew %.1f ps" [$inst getName] $from \
            [[$inst getMaster] getName] [get_property $pin slew_max]]
    }
}

# buffers of one family by their drive, BUFx4 before BUFx8 before BUFx12f
proc compare_drive {a b} {
    regexp {x([0-9]+)} $a - first
    regexp {x([0-9]+)} $b - second
    return [expr {$first - $second}]
}

# the gates behind the macro clock pins, each with its macros
proc macro_gates {} {
    set gates [dict create]
    foreach macro [macro_instances] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set gate [macro_gate $iterm]
            if {$gate eq "NULL"} {
                puts "macro clock: no gate behind [$macro getName]/[[$iterm getMTerm] getName]"
                continue
            }
            dict lappend gates [$gate getName] [list $macro $iterm]
        }
    }
    return $gates
}

# One level a round for every gate whose macros lead by less than the aim.
# A move that leads by more than the most is taken back, since each level
# costs the macro inputs its delay in setup.
proc advance_macro_clocks {gates aim most most_levels} {
    set history [dict create]
    set done {}
    for {set round 1} {$round <= $most_levels} {incr round} {
        estimate_parasitics -placement
        set moved {}
        dict for {name macros} $gates {
            if {$name in $done} {
                continue
            }
            set lead [least_lead $macros]
            if {$lead eq "" || $lead >= $aim} {
                lappend done $name
                continue
            }
            set source [[[[ord::get_db_block] findInst $name] findITerm $::clock_gate_clock_pin] getNet]
            set driver [$source getFirstOutput]
            if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
                lappend done $name
                continue
            }
            dict lappend history $name $source
            move_gate_clock $name [[[$driver getInst] findITerm A] getNet]
            lappend moved $name
        }
        if {![llength $moved]} {
            break
        }
        estimate_parasitics -placement
        set nets {}
        foreach name $moved {
            set inst [[ord::get_db_block] findInst $name]
            lappend nets [[$inst findITerm $::clock_gate_clock_pin] getNet]
        }
        foreach net [lsort -unique $nets] {
            size_tree_driver $net
        }
        foreach name $moved {
            set lead [least_lead [dict get $gates $name]]
            if {$lead ne "" && $lead > $most} {
                move_gate_clock $name [lindex [dict get $history $name] end]
                dict set history $name [lrange [dict get $history $name] 0 end-1]
                lappend done $name
                puts [format "macro clock: %s kept a level lower, one more led by %.1f ps" $name $lead]
            }
        }
    }
    return $history
}

# After setup repair, a gate whose macro inputs stay under the floor goes
# back one level. Gives the number of gates moved back.
proc settle_macro_clocks {gates history floor} {
    upvar $history moves
    set back 0
    dict for {name macros} $gates {
        if {![dict exists $moves $name] || ![llength [dict get $moves $name]]} {
            continue
        }
        set worst ""
        foreach entry $macros {
            set slack [macro_setup_slack [lindex $entry 0]]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst < $floor} {
            move_gate_clock $name [lindex [dict get $moves $name] end]
            dict set moves $name [lrange [dict get $moves $name] 0 end-1]
            incr back
            puts [format "macro clock: %s back one level, its macro inputs at %.1f ps of setup" $name $worst]
        }
    }
    return $back
}

proc report_macro_clocks {gates history} {
    dict for {name macros} $gates {
        set levels [expr {[dict exists $history $name] ? [llength [dict get $history $name]] : 0}]
        foreach entry $macros {
            set lead [macro_lead {*}$entry]
            set slack [macro_setup_slack [lindex $entry 0]]
            puts [format "macro clock: %s up %d levels, lead %s ps, macro input setup %s ps" \
                [[lindex $entry 0] getName] $levels [expr {$lead eq "" ? "-" : [format %.1f $lead]}] \
                [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
        }
    }
}

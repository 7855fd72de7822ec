# Port register clock arrival on the routed layout of release 1.7, after the
# event bus trim and before the hold margin stage.
#
# The specification holds every port register's clock arrival within a
# window of the port registers' mean arrival, at every corner of the main
# mode. The tree builder balances all sinks alike, so a few port registers
# can end on a leaf that lies a level deeper than its neighbours': on 1.7's
# first layout four bits of the flow table response (u_rob.response_data)
# sat on such a leaf, 32.6 ps off the mean at SS against 32 allowed, while
# the leaves beside them, a micron or two away, reach the mean within 8 ps.
#
# Each port register that lies further off the mean than its window less a
# guard, at the slow corner where the offsets are widest, is moved to the
# clock leaf that brings it within that aim with the least change of its
# arrival: a net of the same clock, driven by a buffer whose chain of
# buffers starts at the same net as the register's own, with a pin within
# reach of the register, and whose registers' arrival stands for the moved
# register's. No cell is added, moved or resized; the two nets of each move
# are routed again. The hold margin stage after this one reads the hold of
# every mode again and pads the ends that the earlier clock has shortened.
set ::clock_tree_built 1
set stage_input $::env(LAYOUT_DIR)/5_6_ports.odb
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/scenes.tcl
set_propagated_clock [all_clocks]
source $flow_dir/release15/routed_edits.tcl
source_hook port_clock

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the guard under the window that the sign-off's own extraction may take,
# the reach from a register to the nearest pin of a leaf, and the most
# registers that one leaf takes on
set clock_guard_ps 6.0
set clock_reach_um 10.0
set clock_leaf_adds 4
set clock_scene [lindex $timing_modes 0]_slow

proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# the clock arrival at a register clock pin in a scene, midway between early
# and late, from the clock's rising edge, in ps; empty where that clock
# does not reach the pin's rising edge
proc midway_arrival {pin scene clock} {
    set clock [lindex [get_clocks $clock] 0]
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    set rise [lindex [$clock waveform] 0]
    return [expr {($early + $late) / 2.0 - [sta::time_sta_ui $rise]}]
}

# the port registers of a clock, as the flow's final checks take them:
# registers behind its input ports and ahead of its output ports that the
# clock reaches, less macros and clock gates; {name {clock_pin arrival}}
proc port_registers {patterns scene clock} {
    set names {}
    foreach pin [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only] {
        dict set names [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only] {
        dict set names [get_full_name [$pin instance]] 1
    }
    set registers {}
    foreach name [lsort [dict keys $names]] {
        set cell [get_cells [escaped $name]]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
            continue
        }
        set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock_pins] != 1} {
            continue
        }
        set time [midway_arrival $clock_pins $scene $clock]
        if {$time ne ""} {
            dict set registers $name [list $clock_pins $time]
        }
    }
    return $registers
}

# the net at the head of a net's chain of buffers
proc buffer_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return $net
        }
        set net $input
    }
}

# the clock leaves near some of the given points: clock nets driven by a
# buffer, with a pin within the reach of a point and register clock pins
# among their loads; {mean arrival of those pins, every pin's location, the
# head of the buffer chain, pin count}
proc clock_leaves {scene clock near} {
    set reach [expr {$::clock_reach_um * $::dbu}]
    set leaves [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set points {}
        set close 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y]
                foreach point $near {
                    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
                        set close 1
                    }
                }
            }
        }
        if {!$close} {
            continue
        }
        set arrivals {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins -quiet [escaped "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {[llength $pin] == 1 && [get_property $pin is_register_clock]
                    && ![get_property [$pin instance] is_macro]} {
                set time [midway_arrival $pin $scene $clock]
                if {$time ne ""} {
                    lappend arrivals $time
                }
            }
        }
        if {[llength $arrivals]} {
            dict set leaves [$net getName] [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                $points [[buffer_root $net] getName] [llength [$net getITerms]]]
        }
    }
    return $leaves
}

set log [open $layout_dir/5_6_clock.txt w]
puts $log "port register clock arrival at $clock_scene, midway between early and late, against the port registers' mean"
extract_layout
write_spef $layout_dir/5_6_clock_before.spef
read_spef $layout_dir/5_6_clock_before.spef

global_route -start_incremental
set before [cell_snapshot]
set moves {}
set touched {}
dict for {clock patterns} $port_registers_of {
    set period [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
    set window [expr {max($port_skew_share * $period, $port_skew_least)}]
    set aim [expr {$window - $clock_guard_ps}]
    set registers [port_registers $patterns $clock_scene $clock]
    set arrival [dict map {name figures} $registers {lindex $figures 1}]
    if {![dict size $arrival]} {
        puts $log "$clock: no port register"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
    set off [dict filter $arrival script {name time} {expr {abs($time - $mean) > $aim}}]
    puts $log [format "%-8s %d port registers, mean %.2f ps, window %.0f ps, aim %.0f ps, %d over the aim" \
        $clock [dict size $registers] $mean $window $aim [dict size $off]]
    if {![dict size $off]} {
        continue
    }
    set near {}
    dict for {name time} $off {
        set pin_name [get_full_name [lindex [dict get $registers $name] 0]]
        set iterm [[$block findInst $name] findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        lappend near [list $x $y]
    }
    set leaves [clock_leaves $clock_scene $clock $near]
    puts $log "  [dict size $leaves] clock leaves lie within $clock_reach_um um of those registers"
    set adds [dict create]
    dict for {name time} $off {
        set pin_name [get_full_name [lindex [dict get $registers $name] 0]]
        set iterm [[$block findInst $name] findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
        set own [$iterm getNet]
        set root [[buffer_root $own] getName]
        lassign [$iterm getAvgXY] found x y
        set best ""
        dict for {leaf figures} $leaves {
            lassign $figures leaf_time points leaf_root pins
            if {$leaf eq [$own getName] || $leaf_root ne $root || abs($leaf_time - $mean) > $aim} {
                continue
            }
            if {[dict exists $adds $leaf] && [dict get $adds $leaf] >= $clock_leaf_adds} {
                continue
            }
            set reach [tcl::mathfunc::min {*}[lmap point $points {
                expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($dbu)}}]]
            if {$reach > $clock_reach_um} {
                continue
            }
            set change [expr {abs($leaf_time - $time)}]
            if {$best eq "" || $change < [lindex $best 1]} {
                set best [list $leaf $change $leaf_time $reach]
            }
        }
        if {$best eq ""} {
            puts $log [format "  %s at %.2f ps (%+.2f): no leaf within %.0f um brings it within %.0f ps" \
                $name $time [expr {$time - $mean}] $clock_reach_um $aim]
            continue
        }
        lassign $best leaf change leaf_time reach
        $iterm disconnect
        $iterm connect [$block findNet $leaf]
        dict incr adds $leaf
        dict set touched [$own getName] 1
        dict set touched $leaf 1
        lappend moves [list $clock $name [lindex [dict get $registers $name] 0] $mean]
        puts $log [format "  %s at %.2f ps (%+.2f): from %s to %s, %.1f um away, whose registers read %.2f ps" \
            $name $time [expr {$time - $mean}] [$own getName] $leaf $reach $leaf_time]
    }
}
file delete $layout_dir/5_6_clock_before.spef

if {[llength $moves]} {
    route_edits $before [dict keys $touched] $layout_dir/5_6_clock_drc.rpt
}
extract_layout
write_spef $layout_dir/5_6_clock.spef
read_spef $layout_dir/5_6_clock.spef
foreach move $moves {
    lassign $move clock name pin mean
    set time [midway_arrival $pin $clock_scene $clock]
    puts $log [format "after: %s at %.2f ps (%+.2f against the mean before)" $name $time [expr {$time - $mean}]]
}
puts $log "[llength $moves] port registers moved to another clock leaf"
close $log
puts "port clock: [llength $moves] port registers moved"

write_db $layout_dir/5_6_clock.odb
report_stage $layout_dir/5_6_clock.rpt

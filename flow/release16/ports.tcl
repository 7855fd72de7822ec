# Event bus trim on the routed layout of release 1.6, after the hold stage.
#
# The event bus's registers sit where the clock reaches them early at the
# slow corner and late at the fast one, against the mean arrival that the
# port budgets count from, and each bit needs hold cells at the fast corner
# whose delay at the slow corner takes its setup. A cell of the slow
# threshold voltage is about 2.5 times as slow at the slow corner as at the
# fast one, LVT 2.25 and SLVT 2.15 times (the kit's tables, derates
# included), so a bit whose cells are RVT pays the most setup for its hold.
# The threshold voltage balance of release 1.2 steps one flavour at a time
# and keeps footprints; here each bit under its aims gets the buffers or
# delay cells, of any drive and flavour that the flow allows, that best
# raise the lesser of its two margins, one or two cells at a time, timed
# exactly in a session whose event bus registers are calibrated to the
# readings of a corner a session. Cells of other widths are legalized and
# their nets are routed again, and the round is repeated on the new wires,
# up to three rounds. A round that changes no cell leaves the layout as it
# was, so a round after it would read the same and ends the trim.
set ::clock_tree_built 1
set stage_input $::env(LAYOUT_DIR)/5_5_hold.odb
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/scenes.tcl
foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set_propagated_clock [all_clocks]
source $flow_dir/release15/routed_edits.tcl
source $flow_dir/release15/ports.tcl
source_hook ports

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the aims of the flow's port check and the guard above them that sign-off's
# reading may take (release 1.2's settings)
set setup_aim [expr {$port_check_setup_ps + $port_balance_guard_ps}]
set hold_aim [expr {$port_check_hold_ps + $port_balance_guard_ps}]
# setup at the slow corner that a picosecond of hold at the fast one costs
# in a delay cell, by which the two margins are weighed
set trim_weight 2.5
# a cell of another width must gain this much more than a swap in place,
# since it moves and its wires are drawn again
set trim_width_price 1.0
set trim_steps 3
set trim_rounds 3

# the buffers and delay cells that a bit's cells may become
set trim_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5} {
    foreach vt {R L SL} {
        lappend trim_masters ${size}_ASAP7_75t_$vt
    }
}
# a port's own buffer stays a buffer; the delay cells serve hold alone
set port_masters $trim_masters
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {R L} {
        lappend trim_masters ${size}_ASAP7_75t_$vt
    }
}
foreach name $trim_masters {
    if {[$db findMaster $name] eq "NULL"} {
        error "ports: the kit has no $name"
    }
}

proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]
}

# the worst setup and hold slack at an end of the bus over every scene, in
# the session's unit of time, the kit's picosecond
proc end_slacks {end} {
    set pin [get_pins -quiet [escaped $end]]
    if {![llength $pin]} {
        set pin [get_ports -quiet [escaped $end]]
    }
    if {[llength $pin] != 1} {
        error "ports: [llength $pin] pins named $end"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    foreach value [list $setup $hold] {
        if {![string is double -strict $value]} {
            error "ports: $end reads no slack ($setup, $hold)"
        }
    }
    return [list $setup $hold]
}

proc margin {setup hold} {
    return [expr {min($setup - $::setup_aim, $::trim_weight * ($hold - $::hold_aim))}]
}

proc width_of {master} {
    return [[$::db findMaster $master] getWidth]
}

proc swap_to {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$::db findMaster $master]
    $inst setDoNotTouch $kept
}

# A round: the calibration on the wires as they stand, the trim of each end
# under the aims, and the routing of the changed cells' nets. It returns the
# number of cells changed.
proc trim_round {round log} {
    set base $::layout_dir/5_6_ports_$round
    extract_layout
    write_spef $base.spef
    read_spef $base.spef
    calibrate_session $base $base.spef
    set slow_ends [read_port_ends ${base}_slow.txt.ends event_bus]
    set fast_ends [read_port_ends ${base}_fast.txt.ends event_bus]
    if {![dict size $slow_ends] || [dict size $slow_ends] != [dict size $fast_ends]} {
        error "ports: [dict size $slow_ends] event bus ends at the slow corner, [dict size $fast_ends] at the fast"
    }

    # a cell on the paths of several ends is left alone
    set uses [dict create]
    dict for {end entry} $slow_ends {
        foreach {inst master delay} [lindex $entry 1] {
            dict incr uses $inst
        }
    }

    global_route -start_incremental
    set before [cell_snapshot]
    set swaps 0
    set trimmed 0
    set short 0
    dict for {end entry} $slow_ends {
        set setup [lindex $entry 0]
        set hold [lindex [dict get $fast_ends $end] 0]
        if {$setup >= $::setup_aim && $hold >= $::hold_aim} {
            continue
        }
        incr trimmed
        # the session's reading against a corner a session, for this end
        lassign [end_slacks $end] session_setup session_hold
        set gaps [list [expr {$setup - $session_setup}] [expr {$hold - $session_hold}]]
        set cells {}
        set choices [dict create]
        foreach {inst master delay} [lindex $entry 1] {
            if {[dict get $uses $inst] == 1 && $master in $::trim_masters} {
                set cell [[ord::get_db_block] findInst [string map {\\ {}} $inst]]
                if {$cell eq "NULL"} {
                    error "ports: no cell $inst in the layout"
                }
                lappend cells $cell
                set input_net [[$cell findITerm A] getNet]
                dict set choices $cell [expr {[llength [$input_net getBTerms]] ? $::port_masters : $::trim_masters}]
            }
        }
        set changes {}
        for {set step 0} {$step < $::trim_steps} {incr step} {
            set now [margin $setup $hold]
            if {$now >= 0} {
                break
            }
            lassign [best_change $end $cells $choices $gaps $now 0] best value
            if {$value < 0 && [llength $cells] > 1} {
                lassign [best_change $end $cells $choices $gaps $value 1] pair pair_value
                if {$pair ne ""} {
                    set best $pair
                }
            }
            if {$best eq ""} {
                break
            }
            set moves [lindex $best 0]
            lassign [lindex $best 1] setup hold
            foreach {inst master} $moves {
                lappend changes "[$inst getName] [[$inst getMaster] getName] to $master"
                swap_to $inst $master
                incr swaps
            }
        }
        if {[margin $setup $hold] < 0} {
            incr short
        }
        puts $log [format "round %d, %s: %.1f/%.1f ps to %.1f/%.1f ps by the session; %s" $round $end \
            [lindex $entry 0] [lindex [dict get $fast_ends $end] 0] $setup $hold \
            [expr {[llength $changes] ? [join $changes {, }] : "no change"}]]
    }
    puts $log "round $round: $trimmed ends under the aims, $swaps cells changed, $short ends still short by the session"
    puts "ports: round $round, $trimmed event bus ends under the aims, $swaps cells changed, $short still short by the session"

    # cells of another width legalized with the others locked, and the nets
    # of every changed cell routed again
    set rerouted [route_edits $before {} $::layout_dir/5_6_ports_drc.rpt]
    puts $log "round $round: $rerouted nets routed again"
    file delete $base.spef
    return $swaps
}

# the change of one cell, or of two at once, that best raises the margin of
# an end above the value given: {{cell master ...} {setup hold}} and its value
proc best_change {end cells choices gaps floor pairs} {
    lassign $gaps setup_gap hold_gap
    set best ""
    set best_value $floor
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $cells $i]
        set first_now [[$first getMaster] getName]
        foreach first_master [dict get $choices $first] {
            if {$first_master eq $first_now} {
                continue
            }
            swap_to $first $first_master
            set price [expr {[width_of $first_master] != [width_of $first_now] ? $::trim_width_price : 0.0}]
            if {!$pairs} {
                lassign [end_slacks $end] setup hold
                set setup [expr {$setup + $setup_gap}]
                set hold [expr {$hold + $hold_gap}]
                set value [expr {[margin $setup $hold] - $price}]
                if {$value > $best_value + 0.1} {
                    set best_value $value
                    set best [list [list $first $first_master] [list $setup $hold]]
                }
                continue
            }
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set second [lindex $cells $j]
                set second_now [[$second getMaster] getName]
                foreach second_master [dict get $choices $second] {
                    if {$second_master eq $second_now} {
                        continue
                    }
                    swap_to $second $second_master
                    lassign [end_slacks $end] setup hold
                    set setup [expr {$setup + $setup_gap}]
                    set hold [expr {$hold + $hold_gap}]
                    set value [expr {[margin $setup $hold] - $price -
                        ([width_of $second_master] != [width_of $second_now] ? $::trim_width_price : 0.0)}]
                    if {$value > $best_value + 0.1} {
                        set best_value $value
                        set best [list [list $first $first_master $second $second_master] [list $setup $hold]]
                    }
                }
                swap_to $second $second_now
            }
        }
        swap_to $first $first_now
    }
    return [list $best $best_value]
}

set log [open $layout_dir/5_6_ports.txt w]
puts $log "event bus trim: aims $setup_aim ps of setup and $hold_aim ps of hold, a corner a session"
for {set round 1} {$round <= $trim_rounds} {incr round} {
    if {![trim_round $round $log]} {
        break
    }
}
check_placement

write_db $layout_dir/5_6_ports.odb
extract_layout
write_spef $layout_dir/5_6_ports.spef
read_spef $layout_dir/5_6_ports.spef
check_ports $layout_dir/5_6_ports_after $layout_dir/5_6_ports.spef
puts $log "after, a corner a session: [join [split [exec cat $layout_dir/5_6_ports_after_slow.txt \
    $layout_dir/5_6_ports_after_fast.txt] \n] {, }]"
close $log
report_stage $layout_dir/5_6_ports.rpt

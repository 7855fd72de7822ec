# Hold buffers whose paths keep the aim without them are taken out of the
# routed layout, and hold is repaired again on the extracted wires. Each
# round takes at most one buffer of a chain, the last one first, and routes
# and extracts again before the next.
set ::clock_tree_built 1
set stage_input $::env(LAYOUT_DIR)/5_4_area.odb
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
source_hook hold

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set hold_pattern {^hold[0-9]+$}

proc is_hold_buffer {inst} {
    return [expr {$inst ne "NULL" && [regexp $::hold_pattern [$inst getName]]}]
}

# the hold buffers that the output of a buffer drives
proc hold_loads {inst} {
    set loads {}
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return $loads
}

proc pin_arrival {pin} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_min_$edge]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
            lappend values $value
        }
    }
    return $values
}

proc from_port {pin} {
    foreach start [get_fanin -to $pin -startpoints_only] {
        if {[$start is_top_level_port]} {
            return 1
        }
    }
    return 0
}

set log [open $layout_dir/5_5_hold.txt w]
for {set round 1} {$round <= $hold_removal_rounds} {incr round} {
    extract_layout
    write_spef $layout_dir/5_5_hold_$round.spef
    read_spef $layout_dir/5_5_hold_$round.spef

    # the event bus calibration once, since no round touches its paths
    if {$round == 1} {
        calibrate_session $layout_dir/5_5_ports $layout_dir/5_5_hold_$round.spef
    }

    # a buffer goes where the slack through it, less its delay, keeps the
    # aim and the guard; its neighbours in a chain wait for the next round
    set removable {}
    array unset held
    set claimed {}
    set buffers 0
    foreach inst [$block getInsts] {
        if {![is_hold_buffer $inst]} {
            continue
        }
        incr buffers
        if {[llength [hold_loads $inst]] || [info exists held([$inst getName])]} {
            continue
        }
        set input [get_pins [$inst getName]/A]
        set output [get_pins [$inst getName]/Y]
        set slack [get_property $input slack_min]
        set before [pin_arrival $input]
        set after [pin_arrival $output]
        if {$slack eq "INF" || $slack eq "" || [llength $before] != 2 || [llength $after] != 2} {
            continue
        }
        set delay [expr {max([lindex $after 0] - [lindex $before 0], [lindex $after 1] - [lindex $before 1])}]
        # a buffer that drives a port stays, since its nets cannot be joined
        set drives_port [llength [[[$inst findITerm Y] getNet] getBTerms]]
        if {$slack - $delay < $eco_hold_margin + $hold_removal_guard || $drives_port || [from_port $input]} {
            continue
        }
        set ends [lmap end [get_fanout -from $output -endpoints_only] {get_full_name $end}]
        set taken 0
        foreach end $ends {
            if {[dict exists $claimed $end]} {
                set taken 1
                break
            }
        }
        if {$taken} {
            continue
        }
        foreach end $ends {
            dict set claimed $end 1
        }
        lappend removable [$inst getName]
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
            set held([[$driver getInst] getName]) 1
        }
    }
    puts $log "round $round: $buffers hold buffers, [llength $removable] chosen"
    puts "hold: round $round, $buffers hold buffers, [llength $removable] chosen"
    if {![llength $removable]} {
        break
    }

    # the input net keeps the loads of each buffer that goes
    global_route -start_incremental
    set before [cell_snapshot]
    set nets {}
    foreach name $removable {
        set inst [$block findInst $name]
        lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
    # remove_buffers with no instance takes out every buffer of the design
    set cells [get_cells $removable]
    if {[llength $cells] != [llength $removable]} {
        error "hold: [llength $removable] buffers to take out, [llength $cells] found"
    }
    remove_buffers {*}$cells
    set left 0
    foreach name $removable {
        if {[$block findInst $name] ne "NULL"} {
            incr left
        }
    }
    puts $log "round $round: [expr {[llength $removable] - $left}] taken out, $left of the chosen kept by the removal"
    puts "hold: round $round, [expr {[llength $removable] - $left}] taken out, $left of the chosen kept by the removal"
    set rerouted [route_edits $before $nets $layout_dir/5_5_hold_drc.rpt]

    # slew and load where a driver took on a buffer's loads, then hold again
    # on the new wires, at the aim
    extract_layout
    write_spef $layout_dir/5_5_hold_$round.spef
    read_spef $layout_dir/5_5_hold_$round.spef
    global_route -start_incremental
    set before [cell_snapshot]
    if {[electrical_violators] ne ""} {
        repair_design_all_nets
    }
    repair_hold $eco_hold_margin
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            incr added
        }
    }
    incr rerouted [route_edits $before {} $layout_dir/5_5_hold_drc.rpt]
    puts $log "round $round: $added hold buffers added back, $rerouted nets routed again"
    puts "hold: round $round, $added hold buffers added back, $rerouted nets routed again"
    file delete $layout_dir/5_5_hold_$round.spef
}

# The event bus held above the aim by the reserve, read a corner a session
# on the new wires: sign-off read its hold 1.5 to 3 ps under the flow's
# reading on releases 1.2 and 1.4, where the reference register of the
# port budgets differed.
extract_layout
write_spef $layout_dir/5_5_reserve.spef
read_spef $layout_dir/5_5_reserve.spef
calibrate_session $layout_dir/5_5_reserve $layout_dir/5_5_reserve.spef $port_hold_reserve

# The scan inputs count from the same reference but have no calibration, and
# read 2 ps under the aim a corner a session after the removal on the first
# layouts; their first registers keep a reserve in shift, where setup has
# over 300 ps to spare.
set first_clocks {}
foreach end [get_fanout -from [get_ports scan_in*] -endpoints_only] {
    foreach pin [get_pins -of_objects [$end instance] -filter "is_register_clock == 1"] {
        lappend first_clocks [get_full_name $pin]
    }
}
set file [open $layout_dir/5_5_scan_reserve.sdc w]
puts $file "set_clock_uncertainty -hold [expr {[dict get $port_clock_uncertainty_ps shift hold] + $scan_hold_reserve}] \[get_pins {$first_clocks}\]"
close $file
read_sdc -mode shift $layout_dir/5_5_scan_reserve.sdc
global_route -start_incremental
set before [cell_snapshot]
repair_hold $eco_hold_margin
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
route_edits $before {} $layout_dir/5_5_hold_drc.rpt
puts $log "event bus reserve of $port_hold_reserve ps: $added hold buffers added"
file delete $layout_dir/5_5_reserve.spef

# the event bus balanced again on the new wires, twice
for {set round 1} {$round <= 2} {incr round} {
    extract_layout
    write_spef $layout_dir/5_5_balance_$round.spef
    read_spef $layout_dir/5_5_balance_$round.spef
    set swaps [balance_session $layout_dir/5_5_balance_$round $layout_dir/5_5_balance_$round.spef]
    puts $log "balance round $round: $swaps threshold voltage swaps"
    file delete $layout_dir/5_5_balance_$round.spef
}
close $log

write_db $layout_dir/5_5_hold.odb
extract_layout
write_spef $layout_dir/5_5_hold.spef
read_spef $layout_dir/5_5_hold.spef
report_stage $layout_dir/5_5_hold.rpt

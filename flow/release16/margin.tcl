# Hold margin on the routed layout of release 1.6, after the event bus trim.
#
# The router's timer and the sign-off's part on some hold ends at the fast
# corner: on 1.6's release layout the sign-off read +2.5 ps at the register
# port's clock gate, whose port budget counts from another reference
# register in a session of both corners, and +4.8 ps on a scan input of the
# egress where the router read +8.9 ps on its own extraction. Here OpenROAD's
# timer reads hold as the sign-off does, on its own extraction of the DEF, a
# mode a session (hold_reading.tcl). Each end under the goal plus a guard
# gets a hold uncertainty at its clock pin that brings this session's
# reading to OpenROAD's less the aim, so that the hold repair, at a margin of
# 0, pads those ends alone; the changed nets are routed again and the ends
# read again, up to three rounds. A round that adds, changes or moves no
# cell leaves the layout as it was, so a reading after it would give the
# same and ends the stage.
set ::clock_tree_built 1
# A later release may put a stage of its own between the trim and this one
# (MARGIN_INPUT).
set stage_input $::env(LAYOUT_DIR)/[expr {[info exists ::env(MARGIN_INPUT)] ? $::env(MARGIN_INPUT) : "5_6_ports"}].odb
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/scenes.tcl
foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set_propagated_clock [all_clocks]
source $flow_dir/release15/routed_edits.tcl
source_hook margin

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the release's hold goal at sign-off and the guard above it
set margin_goal_ps 5.0
set margin_guard_ps 1.0
set margin_aim [expr {$margin_goal_ps + $margin_guard_ps}]
set margin_rounds 3
set reading_modes [concat $timing_modes $check_modes]

proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# OpenROAD's hold readings of the layout as it stands, a mode a session side
# by side: {end slack} of the worst mode for every end under the aim and 3 ps
proc read_hold {base} {
    write_def $base.def
    set sessions {}
    foreach mode $::reading_modes {
        set ::env(READ_MODE) $mode
        set ::env(READ_DEF) $base.def
        set ::env(READ_SPEF) ${base}_$mode.spef
        set ::env(READ_OUT) ${base}_$mode.txt
        set ::env(READ_BELOW) [expr {$::margin_aim + 3.0}]
        lappend sessions $mode [open "|$::env(HOLD_READER) -log ${base}_$mode.log \
            $::flow_dir/release16/hold_reading.tcl 2>@1" r]
    }
    set failed {}
    foreach {mode session} $sessions {
        set text [read $session]
        if {[catch {close $session} message]} {
            lappend failed "$mode: $message"
        }
        foreach line [split $text \n] {
            if {[string match "hold reading:*" $line]} {
                puts $line
            }
        }
    }
    if {[llength $failed]} {
        error "margin: a reading session failed: [join $failed {; }]"
    }
    set worst [dict create]
    foreach mode $::reading_modes {
        set in [open ${base}_$mode.txt]
        while {[gets $in line] >= 0} {
            lassign $line end slack
            if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
                dict set worst $end $slack
            }
        }
        close $in
        file delete ${base}_$mode.spef
    }
    file delete $base.def
    return $worst
}

# the clock pin of the cell whose check an end is: a register's or a clock
# gate's
proc check_clock_pin {end} {
    set pin [get_pins -quiet [escaped $end]]
    if {[llength $pin] != 1} {
        return ""
    }
    set clocks [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
    if {![llength $clocks]} {
        set clocks [get_pins -quiet -of_objects [$pin instance] -filter "direction == input && is_clock == 1"]
    }
    if {[llength $clocks] != 1} {
        return ""
    }
    return $clocks
}

set log [open $layout_dir/5_7_margin.txt w]
puts $log "hold margin: goal $margin_goal_ps ps and guard $margin_guard_ps ps by OpenROAD's reading, a mode a session"
set padded 0
set raise [dict create]
for {set round 1} {$round <= $margin_rounds} {incr round} {
    set base $layout_dir/5_7_margin_$round
    extract_layout
    write_spef $base.spef
    read_spef $base.spef
    set readings [read_hold $base]
    set short [dict filter $readings script {end slack} {expr {$slack < $margin_aim}}]
    puts $log "round $round: [dict size $short] ends under $margin_aim ps"
    if {![dict size $short]} {
        file delete $base.spef
        break
    }
    if {$round == $margin_rounds} {
        dict for {end slack} $short {
            puts $log "round $round: $end stays at $slack ps"
        }
        file delete $base.spef
        break
    }
    set raised 0
    dict for {end slack} $short {
        set clock_pin [check_clock_pin $end]
        if {$clock_pin eq ""} {
            error "margin: no single clock pin for the end $end"
        }
        set session [get_property [get_pins [escaped $end]] slack_min]
        set name [get_full_name $clock_pin]
        # the raise of an earlier round stands, and this round's adds to it
        set gap [expr {$session - $slack + $margin_aim}]
        if {![dict exists $raise $name]} {
            dict set raise $name 0.0
        }
        dict set raise $name [expr {max([dict get $raise $name] + $gap, 0.0)}]
        foreach mode $reading_modes {
            set uncertainty [dict get $port_clock_uncertainty_ps $mode hold]
            set file $base.sdc
            set out [open $file w]
            puts $out "set_clock_uncertainty -hold [expr {$uncertainty + [dict get $raise $name]}] \[get_pins {$name}\]"
            close $out
            read_sdc -mode $mode $file
        }
        puts $log [format "round %d: %s at %.3f ps, %.3f ps in this session, clock pin %s raised %.3f ps in all" \
            $round $end $slack $session $name [dict get $raise $name]]
        incr raised
    }
    file delete $base.sdc
    global_route -start_incremental
    set before [cell_snapshot]
    repair_hold 0.0
    set added 0
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr changed
        }
    }
    incr padded $added
    route_edits $before {} $layout_dir/5_7_margin_drc.rpt
    puts $log "round $round: $raised clock pins raised, $added hold cells added and their nets routed"
    puts "margin: round $round, [dict size $short] ends under $margin_aim ps, $added hold cells added"
    file delete $base.spef
    if {!$added && !$changed} {
        dict for {end slack} $short {
            puts $log "round $round: $end stays at $slack ps"
        }
        break
    }
}
puts $log "hold margin: $padded hold cells added"
close $log

write_db $layout_dir/5_7_margin.odb
extract_layout
write_spef $layout_dir/5_7_margin.spef
read_spef $layout_dir/5_7_margin.spef
report_stage $layout_dir/5_7_margin.rpt

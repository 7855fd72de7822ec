# Area recovery on the routed layout: cells on paths with setup slack to
# spare take the next smaller drive of the same function and threshold
# voltage, while the change keeps setup, hold and the electrical limits.
set ::clock_tree_built 1
set stage_input $::env(LAYOUT_DIR)/5_3_eco.odb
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
source_hook area

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_layout
write_spef $layout_dir/5_4_area_before.spef
read_spef $layout_dir/5_4_area_before.spef
calibrate_session $layout_dir/5_4_ports $layout_dir/5_4_area_before.spef
set hold_floor [expr {min($eco_hold_margin, [worst_slack func_fast min])}]

# sizes of one function and threshold voltage, smallest first
set families [dict create]
foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    if {[regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name - base size fast vt]} {
        dict lappend families "$base $fast $vt" [list $size $name]
    }
}
# A lower drive is taken only where its cell is narrower: in some families
# (XOR2, for one) the lower drive is the wider cell.
set smaller [dict create]
dict for {family sizes} $families {
    set sizes [lsort -unique -integer -index 0 $sizes]
    for {set index 1} {$index < [llength $sizes]} {incr index} {
        set name [lindex $sizes $index 1]
        set lower [lindex $sizes [expr {$index - 1}] 1]
        set width [[[ord::get_db] findMaster $name] getWidth]
        if {[[[ord::get_db] findMaster $lower] getWidth] >= $width} {
            continue
        }
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $lower]} {
                set barred 1
            }
        }
        if {!$barred} {
            dict set smaller $name $lower
        }
    }
}

proc cell_class {master} {
    switch -regexp -- $master {
        {^BUF} {return buffers}
        {^INV} {return inverters}
        default {return gates}
    }
}

# Clock cells, registers, spares, hold buffers, dont_touch cells and cells
# at a port stay.
proc candidate {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(hold[0-9]+|spare_)} [$inst getName]]} {
        return 0
    }
    if {[$inst isDoNotTouch] || ![dict exists $::smaller [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            return 0
        }
    }
    return 1
}

proc output_slack {inst side} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$side]
        if {$slack ne "INF" && $slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}
set area_before [cell_area]

global_route -start_incremental
set before [cell_snapshot]
set recovered [dict create]
set resized [dict create]
for {set round 1} {$round <= 2} {incr round} {
    set swapped {}
    foreach inst [$block getInsts] {
        if {![candidate $inst]} {
            continue
        }
        set slack [output_slack $inst max]
        if {$slack eq "" || $slack < $area_slack_floor} {
            continue
        }
        set old [[$inst getMaster] getName]
        replace_cell [get_cells [$inst getName]] [get_lib_cells [dict get $smaller $old]]
        lappend swapped [list $inst $old]
    }

    # changes that cost setup beyond the keep, hold beyond its floor or a
    # limit go back
    set back 0
    set violators [electrical_violators]
    foreach entry $swapped {
        lassign $entry inst old
        set setup [output_slack $inst max]
        set hold [output_slack $inst min]
        set limit 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string first [$net getName] $violators] >= 0} {
                set limit 1
            }
        }
        if {$limit || ($setup ne "" && $setup < $area_slack_keep) || ($hold ne "" && $hold < $hold_floor)} {
            replace_cell [get_cells [$inst getName]] [get_lib_cells $old]
            incr back
        }
    }
    puts "area: round $round, [llength $swapped] cells sized down, $back taken back"
    if {[llength $swapped] == $back} {
        break
    }
}

# area by class against the routed repair's layout
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old [lindex [dict get $before $name] 0]
    set master [$inst getMaster]
    if {$old eq [$master getName]} {
        continue
    }
    set old_master [[ord::get_db] findMaster $old]
    set class [cell_class $old]
    dict incr resized $class
    set gain [expr {([$old_master getWidth] * [$old_master getHeight] - [$master getWidth] * [$master getHeight]) \
        / double($dbu * $dbu)}]
    dict set recovered $class [expr {[dict exists $recovered $class] ? [dict get $recovered $class] + $gain : $gain}]
}
set report [open $layout_dir/5_4_area.txt w]
set total 0.0
foreach class {gates buffers inverters} {
    set count [expr {[dict exists $resized $class] ? [dict get $resized $class] : 0}]
    set gain [expr {[dict exists $recovered $class] ? [dict get $recovered $class] : 0.0}]
    set total [expr {$total + $gain}]
    puts $report [format "%-10s %6d cells sized down, %8.2f um2 recovered" $class $count $gain]
}
puts $report [format "%-10s %6s %8.2f um2 recovered" total "" $total]
close $report
puts "area: [exec cat $layout_dir/5_4_area.txt]"

set rerouted [route_edits $before {} $layout_dir/5_4_area_drc.rpt]
puts "area: $rerouted nets routed again"

# Paths that many smaller cells share, and the new wires, can take a path
# under the setup margin that no single change did; setup is repaired
# there on the extracted wires, and the cells that it changes are routed
# again.
extract_layout
write_spef $layout_dir/5_4_area_after.spef
read_spef $layout_dir/5_4_area_after.spef
set misses {}
foreach scene [sta::scenes] {
    set slack [worst_slack $scene max]
    if {$slack < $eco_setup_margin} {
        lappend misses [format "%s %.1f ps" [$scene name] $slack]
    }
}
if {[llength $misses]} {
    puts "area: setup under the margin after recovery, [join $misses {, }]"
    global_route -start_incremental
    set before [cell_snapshot]
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin
    puts "area: [route_edits $before {} $layout_dir/5_4_area_drc.rpt] nets routed again after setup repair"
}
file delete $layout_dir/5_4_area_after.spef
set report [open $layout_dir/5_4_area.txt a]
puts $report [format "cell area %.1f um2 before the stage, %.1f um2 after it and its setup repair" $area_before [cell_area]]
close $report

write_db $layout_dir/5_4_area.odb
extract_layout
write_spef $layout_dir/5_4_area.spef
read_spef $layout_dir/5_4_area.spef
report_stage $layout_dir/5_4_area.rpt

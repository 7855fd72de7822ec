source [file join [file dirname [info script]] setup.tcl]
source_hook floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        set site_width [expr {[$site_master getWidth] / double($dbu)}]
        break
    }
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# cell area with scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set scan_area 0.0
foreach {inst twin} [scan_candidates] {
    set twin_master [[ord::get_db] findMaster $twin]
    set scan_area [expr {$scan_area + [master_area $twin_master] - [master_area [$inst getMaster]]}]
}
set cell_area [expr {$cell_area + $scan_area}]

# outline, from the netlist until it is frozen
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap_up [expr {sqrt($core_target / $core_aspect)}] $row_step]
set core_width [snap_up [expr {$core_aspect * $core_height}] $site_width]
if {[info exists frozen_core]} {
    puts [format "outline frozen at %.3f x %.3f um; this netlist alone would give %.3f x %.3f um" \
        {*}$frozen_core $core_width $core_height]
    lassign $frozen_core core_width core_height
}
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# macros by role
foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    set role ""
    foreach {candidate candidate_master pattern} $macro_roles {
        if {$master eq $candidate_master && [regexp $pattern $name -> group index]} {
            set role $candidate
            break
        }
    }
    if {$role eq ""} {
        error "macro $name ($master) matches no role in macro_roles"
    }
    lappend by_role($role) [list $group $index $inst]
}
foreach role {bitmap cache log rob} {
    set by_role($role) [lsort -dictionary -index 0 [lsort -dictionary -index 1 $by_role($role)]]
}

# Each column is a facing pair per row: the left macro is mirrored so that
# both pin edges face the channel between them.
proc pair_column {north south} {
    set column {}
    foreach row [list $north $south] {
        lappend column [lindex $row 0 2] [lindex $row 1 2]
    }
    return $column
}

set slices [lsort -integer -unique [lmap entry $by_role(bitmap) {lindex $entry 0}]]
foreach slice $slices {
    set north [lsearch -all -inline -index 0 $by_role(bitmap) $slice]
    set south [lsearch -all -inline -index 0 $by_role(cache) $slice]
    set columns($slice) {}
    for {set i 0} {$i < [llength $north]} {incr i 2} {
        lappend columns($slice) [pair_column [lrange $north $i $i+1] [lrange $south $i $i+1]]
    }
}

# The centre holds the reorder-buffer halves at its north corners and the
# change logs below as two facing stacks.
set logs [lmap entry $by_role(log) {lindex $entry 2}]
set stack_size [expr {[llength $logs] / 2}]
set rob_low [lindex [lsearch -inline -index 0 $by_role(rob) low] 2]
set rob_high [lindex [lsearch -inline -index 0 $by_role(rob) high] 2]
set centre [list $rob_low $rob_high [lrange $logs 0 $stack_size-1] [lrange $logs $stack_size end]]

set half [expr {[llength $slices] / 2}]
set order {}
foreach slice [lrange $slices 0 $half-1] {
    lappend order {*}$columns($slice)
}
lappend order $centre
foreach slice [lrange $slices $half end] {
    lappend order {*}$columns($slice)
}

proc macro_width {insts} {
    set width 0.0
    foreach inst $insts {
        set width [expr {max($width, [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
    }
    return $width
}

# columns share what the outline leaves beyond the bands and channels
set fixed [expr {$west_band + $east_band}]
foreach column $order {
    lassign $column north_left north_right south_left south_right
    set left_width [macro_width [concat $north_left $south_left]]
    set right_width [macro_width [concat $north_right $south_right]]
    set fixed [expr {$fixed + $left_width + $pin_channel + $right_width + 2 * $macro_halo_x}]
}
set extra [expr {$core_width - $fixed}]
if {$extra < 0} {
    error [format "core width %.2f um is %.2f um short of the bands and columns" $core_width [expr {-$extra}]]
}

# Each column start is rounded up to the site grid, which the share leaves
# room for so that the east band keeps its width.
set columns_count [llength $order]
set channel [snap_down [expr {$pin_channel + ($extra - $columns_count * $site_width) / $columns_count}] $site_width]

proc place_stack {insts x y orientation top} {
    foreach inst $insts {
        set master [$inst getMaster]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$top} {
            set y [expr {$y - $height}]
        }
        set y [snap_down $y $::track_step]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        if {$top} {
            set y [expr {$y - 2 * $::macro_halo_y}]
        } else {
            set y [expr {$y + $height + 2 * $::macro_halo_y}]
        }
    }
}

set x [snap [expr {$x0 + $west_band}] $site_width]
set channels {}
foreach column $order {
    lassign $column north_left north_right south_left south_right
    set left_width [macro_width [concat $north_left $south_left]]
    set right_width [macro_width [concat $north_right $south_right]]
    set right_x [snap [expr {$x + $left_width + $channel}] $site_width]
    set north_right_x [snap_down [expr {$right_x + $right_width - [macro_width $north_right]}] $site_width]
    set south_right_x [snap_down [expr {$right_x + $right_width - [macro_width $south_right]}] $site_width]
    place_stack $north_left $x $y1 MY 1
    place_stack $north_right $north_right_x $y1 R0 1
    place_stack $south_left $x $y0 MY 0
    place_stack $south_right $south_right_x $y0 R0 0
    lappend channels [list [expr {$x + $left_width}] $right_x [concat $north_left $north_right] [concat $south_left $south_right]]
    set east_edge [expr {$right_x + $right_width}]
    set x [snap_up [expr {$east_edge + 2 * $macro_halo_x}] $site_width]
}

set north_bottom $y1
set south_top $y0
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box yMax] >= round($y1 * $dbu) - 0.05 * $dbu} {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    } else {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    }
}

# Hold buffers at the macro inputs come after the clock tree. The report
# gives the area that each channel must keep free for them, which the
# floorplan check holds the placement to.
set buffer_area [master_area [[ord::get_db] findMaster $hold_buffer_cell]]
set reserve_report {}
foreach entry $channels {
    lassign $entry left right north south
    foreach insts [list $north $south] low [list $north_bottom $y0] high [list $y1 $south_top] {
        set pins 0
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    incr pins
                }
            }
        }
        set reserve [expr {$pins * $hold_buffers_per_pin * $buffer_area}]
        set free [expr {($right - $left - 2 * $macro_halo_x) * ($high - $low)}]
        lappend reserve_report [list $left $low $right $high $pins $reserve $free]
    }

    # The channel mouths carry every wire between the channel and the middle
    # band on the lower layers, so the placer is kept out of them.
    create_blockage -soft -region [list $left [expr {$north_bottom - $channel_mouth}] $right $north_bottom]
    create_blockage -soft -region [list $left $south_top $right [expr {$south_top + $channel_mouth}]]
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins
set centre_channel [lsearch -inline -index 2 $channels [concat [lindex $centre 0] [lindex $centre 1]]]
set centre_left [expr {[lindex $centre_channel 0] - [macro_width [lindex $centre 2]]}]
set centre_right [expr {[lindex $centre_channel 1] + [macro_width [lindex $centre 3]]}]

# The event bus enters at the height of the middle band, which carries the
# broadcast east. North and south pins stay within the centre column.
foreach {side names} $pin_sides {
    set ports [get_ports $names]
    switch $side {
        left {
            set span [format "left:%.3f-%.3f" $south_top $north_bottom]
        }
        right {
            set span right:*
        }
        default {
            set span [format "%s:%.3f-%.3f" $side $centre_left $centre_right]
        }
    }
    set_io_pin_constraint -pin_names $ports -region $span
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_keepout
if {$pin_table ne ""} {
    source $flow_dir/pin_table.tcl
    restore_pins $pin_table
}

# The event bus leaves only about 200 ps from the pin to its first register,
# so the registers on the event pins are fenced into a strip beside them.
set strip [list [expr {round($x0 * $dbu)}] [expr {round($south_top * $dbu)}] \
    [expr {round(($x0 + $port_register_depth) * $dbu)}] [expr {round($north_bottom * $dbu)}]]
set region [odb::dbRegion_create $block event_registers]
odb::dbBox_create $region {*}$strip
set group [odb::dbGroup_create $region event_registers]
set port_registers 0
foreach port [get_ports [dict get $pin_sides left]] {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                $group addInst $inst
                incr port_registers
            } elseif {$i == 0 && [regexp {^(BUF|INV)} [$master getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne $net && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
}

write_db $layout_dir/2_1_floorplan.odb

# report
set report [open $layout_dir/floorplan.rpt w]
puts $report [format "cell area with scan flops  %10.1f um2 (scan adds %.1f)" $cell_area $scan_area]
puts $report [format "macro area                 %10.1f um2" $macro_area]
puts $report [format "core                       %10.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "starting utilization       %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "die                        %10.3f x %.3f um" [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]]
puts $report [format "pin channel                %10.3f um" $channel]
puts $report [format "west band                  %10.3f um" [expr {[snap [expr {$x0 + $west_band}] $site_width] - $x0}]]
puts $report [format "east band                  %10.3f um" [expr {$x1 - $east_edge}]]
puts $report [format "middle band                %10.3f um" [expr {$north_bottom - $south_top}]]
puts $report [format "event bus registers        %10d in a %.1f um strip" $port_registers $port_register_depth]
puts $report ""
puts $report [format "%-9s %-9s %-9s %-9s %6s %10s %10s" channel_x0 channel_y0 channel_x1 channel_y1 pins hold_um2 area_um2]
foreach entry $reserve_report {
    puts $report [format "%-9.3f %-9.3f %-9.3f %-9.3f %6d %10.1f %10.1f" {*}$entry]
}
puts $report ""
puts $report [format "%-48s %-18s %-4s %10s %10s" macro master orient x y]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    puts $report [format "%-48s %-18s %-4s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

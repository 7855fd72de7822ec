set stage_input $::env(LAYOUT_DIR)/2_1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
source_hook pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The bump arrays are centred on the die, VDD first and VSS offset by half
# the pitch in both directions.
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
foreach axis {x y} extent [list $die_x $die_y] {
    set steps [expr {floor(($extent - $bump_footprint) / $bump_offset)}]
    set bump_origin($axis) [expr {($extent - $steps * $bump_offset) / 2.0}]
}

# Straps below M8 are centred on the core, so that no rail runs on more than
# half a pitch past its last strap. The M8 and M9 straps line up with the
# bumps: a VDD strap runs through the centre of every VDD bump and a VSS
# strap through every VSS bump, so each footprint lies over its own net.
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_connect -grid core -layers {M1 M2}
set below M2
foreach {layer width spacing pitch offset} $grid_straps {
    set vertical [expr {[[[$block getTech] findLayer $layer] getDirection] eq "VERTICAL"}]
    if {$offset eq "bump"} {
        set axis [expr {$vertical ? "x" : "y"}]
        set origin [expr {$vertical ? $core_x : $core_y}]
        set offset [expr {fmod($bump_origin($axis) - $origin + $pitch, $pitch)}]
    } else {
        set extent [expr {$vertical ? $core_width : $core_height}]
        set span [expr {2 * $width + $spacing}]
        set count [expr {floor(($extent - $span) / $pitch)}]
        set offset [expr {($extent - $count * $pitch - $span + $width) / 2.0}]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset -starts_with POWER -extend_to_boundary

    # Stock vias from M6 up break the cut spacing rules, so their cut pitch
    # is given where the settings name one.
    set layers [list $below $layer]
    if {[dict exists $cut_pitch "$below $layer"]} {
        add_pdn_connect -grid core -layers $layers -cut_pitch [dict get $cut_pitch "$below $layer"]
    } else {
        add_pdn_connect -grid core -layers $layers
    }
    set below $layer
}

# Over the macros the M5 straps are denser, so that the narrow 64x64
# register files get more than one strap of each net across their M4 pins.
lassign $macro_straps layer width spacing pitch
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 2.0}] -starts_with POWER
add_pdn_connect -grid macros -layers [list M4 $layer]
add_pdn_connect -grid macros -layers [list $layer M6]

pdngen -dont_add_pins

# The supply pins are the M9 straps under each bump footprint, so that an
# analysis fed at the pins sees the bumps and not the whole mesh.
set half [expr {$bump_footprint / 2.0}]
set m9 [[$block getTech] findLayer M9]
foreach net_name {VDD VSS} shift [list 0.0 $bump_offset] {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bumps 0
    set shapes 0
    for {set x [expr {$bump_origin(x) + $shift}]} {$x + $half <= $die_x} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$bump_origin(y) + $shift}]} {$y + $half <= $die_y} {set y [expr {$y + $bump_pitch}]} {
            incr bumps
            set foot [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
                [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $m9} {
                        continue
                    }
                    set left [expr {max([$box xMin], [lindex $foot 0])}]
                    set bottom [expr {max([$box yMin], [lindex $foot 1])}]
                    set right [expr {min([$box xMax], [lindex $foot 2])}]
                    set top [expr {min([$box yMax], [lindex $foot 3])}]
                    if {$left < $right && $bottom < $top} {
                        set bpin [odb::dbBPin_create $bterm]
                        odb::dbBox_create $bpin $m9 $left $bottom $right $top
                        $bpin setPlacementStatus FIRM
                        incr shapes
                    }
                }
            }
        }
    }
    puts [format "%s: %d bumps, %d pin shapes on M9" $net_name $bumps $shapes]
}

# checks
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

write_db $layout_dir/2_2_pdn.odb

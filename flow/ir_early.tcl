set stage_input $::env(LAYOUT_DIR)/2_2_pdn.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro power by role, at one access per cycle times the role's activity,
# plus any fixed charge of its type
set macro_total 0.0
foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    foreach {role role_master pattern} $macro_roles {
        if {$master eq $role_master && [regexp $pattern $name]} {
            set power [expr {[dict get $macro_power_mw $master] * [dict get $macro_activity $role]}]
            if {[dict exists $macro_fixed_mw $master]} {
                set power [expr {$power + [dict get $macro_fixed_mw $master]}]
            }
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
            set macro_total [expr {$macro_total + $power}]
            break
        }
    }
}

# Before placement the cells' power is spread evenly over the rows. The tap
# and end cells of each row carry the share of its length.
set row_length 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_length [expr {$row_length + [$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [$inst getLocation] x y
        lappend row_cells($y) [list $x $inst]
    } elseif {![[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set cells {}
    foreach entry $row_cells([$box yMin]) {
        lassign $entry x inst
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            lappend cells $inst
        }
    }
    set share [expr {$cell_power_mw * 1e-3 * ([$box xMax] - [$box xMin]) / $row_length / [llength $cells]}]
    foreach inst $cells {
        set_pdnsim_inst_power -inst [$inst getName] -power $share
    }
}

# Each bump feeds the grid at points 1 um apart along the M9 pin shapes
# under its footprint.
proc write_sources {net_name volts file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sources [open $file_name w]
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set length [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
            for {set step [expr {-$length / 2.0}]} {$step <= $length / 2.0 + 1e-6} {set step [expr {$step + 1.0}]} {
                puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x [expr {$y + $step}] 0.1 $volts]
            }
        }
    }
    close $sources
}

# The worst drop is read per net and per group of instances: each macro role,
# and the rows' tap cells for the logic.
proc read_drops {file_name supply} {
    set drops {}
    set csv [open $file_name]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set name [string map {\\ {}} [lindex $fields 0]]
        set group cells
        foreach {role master pattern} $::macro_roles {
            if {[regexp $pattern $name]} {
                set group $role
                break
            }
        }
        set drop [expr {abs($supply - [lindex $fields end]) * 1000.0}]
        dict lappend drops $group $drop
        dict lappend drops all $drop
    }
    close $csv
    return $drops
}

set groups {all bitmap cache log rob cells}
set report [open $layout_dir/ir_early.rpt w]
puts $report [format "macros %.1f mW, cells %.1f mW, limit %.1f %% of the supply" $macro_total $cell_power_mw $ir_limit_pct]
puts $report ""
puts $report "worst drop in mV (in % of the supply), by group"
puts $report [format "%-6s %-4s %6s %14s %14s %14s %14s %14s %14s %9s" corner net supply {*}$groups average]
set failed 0
foreach {corner supply} $ir_corners {
    foreach net_name {VDD VSS} volts [list $supply 0.0] {
        set sources $layout_dir/ir_early_$net_name.vsrc
        set voltages $layout_dir/ir_early_${corner}_$net_name.csv
        write_sources $net_name $volts $sources
        set_pdnsim_net_voltage -net $net_name -voltage $volts
        analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
        set drops [read_drops $voltages $volts]
        set line [format "%-6s %-4s %6.2f" $corner $net_name $supply]
        foreach group $groups {
            set worst [tcl::mathfunc::max {*}[dict get $drops $group]]
            append line [format " %6.2f (%4.2f%%)" $worst [expr {$worst / $supply / 10.0}]]
            if {$group eq "all" && $worst / $supply / 10.0 > $ir_limit_pct} {
                incr failed
            }
        }
        set all [dict get $drops all]
        append line [format " %9.2f" [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
        puts $report $line
    }
}
puts $report ""
puts $report [expr {$failed ? "FAIL: $failed net and corner pairs over the limit" : "PASS: every net and corner within the limit"}]
close $report

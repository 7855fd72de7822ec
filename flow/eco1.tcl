set ::clock_tree_built 1
set stage_input $::env(ECO_BASE)
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set_propagated_clock [all_clocks]
source_hook eco1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the base layout as it stands
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
source $flow_dir/eco1_edits.tcl

# New cells go next to the placed cells that they connect to: the driver of
# each input and the loads of the output. Each takes filler sites of one row
# that give way to it, the nearest run wide enough.
proc pin_centre {name} {
    set inst [[ord::get_db_block] findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced] || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                continue
            }
            set box [$neighbour getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc filler_run {x y width reach} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_cells} {
            continue
        }
        set box [$inst getBBox]
        if {abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach} {
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set best {}
    set best_cost {}
    dict for {row fillers} $rows {
        set fillers [lsort -integer -index 0 $fillers]
        for {set first 0} {$first < [llength $fillers]} {incr first} {
            set start [lindex $fillers $first 0]
            set end $start
            set run {}
            for {set next $first} {$next < [llength $fillers] && $end - $start < $width} {incr next} {
                lassign [lindex $fillers $next] left right inst
                if {$left != $end} {
                    break
                }
                set end $right
                lappend run $inst
            }
            if {$end - $start < $width} {
                continue
            }
            set cost [expr {abs($start + $width / 2 - $x) + abs($row - $y)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $start $row $run]
                set best_cost $cost
            }
        }
    }
    return $best
}

set placed {}
foreach name $eco_instances {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign [pin_centre $name] x y
    set run [filler_run $x $y $width [expr {10 * $dbu}]]
    if {$run eq ""} {
        error "eco1: no run of fillers for $name near ($x, $y)"
    }
    lassign $run left row fillers
    set orient [[lindex $fillers 0] getOrient]
    foreach filler $fillers {
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    lappend placed $inst
    puts [format "eco1: %s at (%.3f, %.3f) um in place of %s" $name [expr {$left / double($dbu)}] \
        [expr {$row / double($dbu)}] [join [lrange $removed_fillers end-[expr {[llength $fillers] - 1}] end] ", "]]
}

# every base cell stays where it is while the new ones are legalized
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $placed} {
        lappend standing $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement

# Nets whose pins changed lose their wires and are routed again.
foreach name $eco_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/5_3_eco1_drc.rpt -verbose 1

# timing and electrical checks on the extracted wires
extract_layout
write_spef $layout_dir/5_3_eco1.spef
read_spef $layout_dir/5_3_eco1.spef
report_stage $layout_dir/5_3_eco1.rpt

set misses {}
foreach scene [sta::scenes] {
    foreach side {max min} {
        set slack [worst_slack $scene $side]
        if {$slack < 0} {
            lappend misses [format "%s %s %.1f ps" [$scene name] [dict get {max setup min hold} $side] $slack]
        }
    }
}
set violators [electrical_violators]
if {$violators ne ""} {
    lappend misses "[regexp -all {VIOLATED} $violators] slew or load violators"
}

# The edits are expected to keep every check, so no repair is scripted. A
# miss stops the stage with its list.
if {[llength $misses]} {
    error "eco1: [join $misses {, }]"
}
puts "eco1: no miss on the extracted wires, no repair"

# cells added, removed, resized and moved against the base
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend added $name
        continue
    }
    lassign $before($name) master location
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation]} {
        lappend moved $name
    }
    unset before($name)
}
set report [open $layout_dir/5_3_eco1_changes.rpt w]
foreach {label names} [list added $added removed [array names before] resized $resized moved $moved] {
    puts $report "cells $label: [llength $names]"
    foreach name [lsort $names] {
        puts $report "  $name"
    }
}
puts $report "nets with new wires: [join $eco_nets {, }]"
close $report

write_db $layout_dir/5_3_eco.odb

set ::clock_tree_built 1
set stage_input $::env(SPARE_BASE)
source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/scenes.tcl
set_propagated_clock [all_clocks]
source_hook spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the base layout as it stands
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Each spare takes the filler sites that the plan found for it, in the
# orientation of its row (named as DEF names it). No cell of the base moves.
set spares {}
set tie_nets {}
set edits [open $::env(SPARE_EDITS)]
while {[gets $edits line] >= 0} {
    set fields [split $line]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master x y orient
            if {[$block findInst $name] ne "NULL"} {
                error "spares: $name is in the base already"
            }
            foreach filler [lrange $fields 6 end] {
                set inst [$block findInst $filler]
                if {$inst eq "NULL" || [[$inst getMaster] getName] ni $fill_cells} {
                    error "spares: $filler is not a filler of the base"
                }
                odb::dbInst_destroy $inst
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
        }
        tie {
            lassign $fields - name net_name
            set tie [$block findInst $name]
            set net [odb::dbNet_create $block $net_name]
            foreach mterm [[$tie getMaster] getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL"} {
                    [$tie findITerm [$mterm getName]] connect $net
                }
            }
            foreach load [lrange $fields 3 end] {
                lassign [split $load /] cell pin
                [[$block findInst $cell] findITerm $pin] connect $net
            }
            lappend tie_nets $net
        }
        default {
            error "spares: cannot read \"$line\""
        }
    }
}
close $edits
puts "spares: [llength $spares] cells and [llength $tie_nets] tie nets added"

# no repair may size, buffer or remove a spare
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $layout_dir/5_3_spares_drc.rpt -verbose 1

# timing and electrical checks on the extracted wires
extract_layout
write_spef $layout_dir/5_3_spares.spef
read_spef $layout_dir/5_3_spares.spef
report_stage $layout_dir/5_3_spares.rpt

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

# The spares only take filler sites and tie their own inputs, so no repair
# is scripted. A miss stops the stage with its list.
if {[llength $misses]} {
    error "spares: [join $misses {, }]"
}
puts "spares: no miss on the extracted wires, no repair"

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
set removed {}
foreach name [array names before] {
    if {[lindex $before($name) 0] ni $fill_cells} {
        lappend removed $name
    }
}
set report [open $layout_dir/5_3_spares_changes.rpt w]
puts $report "fillers removed: [expr {[array size before] - [llength $removed]}]"
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
    puts $report "cells $label: [llength $names]"
    foreach name [lsort $names] {
        puts $report "  $name"
    }
}
close $report
if {[llength $removed] || [llength $resized] || [llength $moved]} {
    error "spares: cells of the base were removed, resized or moved (5_3_spares_changes.rpt)"
}

write_db $layout_dir/5_3_eco.odb

set ::clock_tree_built 1
set stage_input $::env(ECO14_BASE)
source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/scenes.tcl
set_propagated_clock [all_clocks]
source_hook eco14

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the base layout as it stands, fillers and spares included
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
source $flow_dir/release14/edits.tcl
puts "eco14: [llength $eco_spares] spares used, [llength $eco_nets] nets with changed pins"

# the connections alone, for a proof before routing
if {[info exists ::env(ECO14_EDITS_ONLY)]} {
    write_db $::env(ECO14_EDITS_ONLY)
    exit
}

# Nets whose pins changed lose their wires and are routed again.
foreach name $eco_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/5_3_eco14_drc.rpt -verbose 1

# timing and electrical checks on the extracted wires
extract_layout
write_spef $layout_dir/5_3_eco14.spef
read_spef $layout_dir/5_3_eco14.spef
report_stage $layout_dir/5_3_eco14.rpt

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

# the worst paths of each scene through the edited logic, for the record
set paths [open $layout_dir/5_3_eco14_paths.rpt w]
foreach scene [sta::scenes] {
    foreach side {max min} {
        puts $paths "[$scene name] [dict get {max setup min hold} $side]"
        with_output_to_variable text {report_checks -scene $scene -path_delay $side -group_path_count 3 \
            -fields {fanout cap slew} -digits 1 -through [get_pins -of_objects [get_cells $eco_spares]]}
        puts $paths $text
    }
}
close $paths

# A metal-only change has no repair, so a miss stops the stage with its list.
if {[llength $misses]} {
    error "eco14: [join $misses {, }]"
}
puts "eco14: no miss on the extracted wires, no repair"

# Every cell, filler and spare keeps its master, place and orientation.
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend added $name
        continue
    }
    lassign $before($name) master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
    unset before($name)
}
set report [open $layout_dir/5_3_eco14_changes.rpt w]
foreach {label names} [list added $added removed [array names before] resized $resized moved $moved] {
    puts $report "cells $label: [llength $names]"
    foreach name [lsort $names] {
        puts $report "  $name"
    }
}
puts $report "spares used: [join $eco_spares {, }]"
puts $report "nets with changed pins: [join $eco_nets {, }]"
close $report
if {[llength $added] || [array size before] || [llength $resized] || [llength $moved]} {
    error "eco14: cells of the base were added, removed, resized or moved (5_3_eco14_changes.rpt)"
}

# the spares that the fix takes, for the spare list of the release
set used [open $layout_dir/spares_used.txt w]
puts $used [join [lsort $eco_spares] \n]
close $used

write_db $layout_dir/5_3_eco.odb

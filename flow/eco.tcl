set ::clock_tree_built 1
set stage_input $::env(LAYOUT_DIR)/5_2_route.odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

# The test modes, which the earlier stages leave to the final checks, are
# repaired here too: their port budgets count from their own mean arrival.
foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set_propagated_clock [all_clocks]
source_hook eco

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the routed wires
extract_layout
write_spef $layout_dir/5_3_eco_before.spef
read_spef $layout_dir/5_3_eco_before.spef
report_stage $layout_dir/5_3_eco_before.rpt

set misses {}
foreach scene [sta::scenes] {
    foreach side {max min} margin [list $eco_setup_margin $eco_hold_margin] {
        set slack [worst_slack $scene $side]
        if {$slack < $margin} {
            lappend misses [format "%s %s %.1f ps" [$scene name] [dict get {max setup min hold} $side] $slack]
        }
    }
}

# slew and load on the routed wires, the test controls' nets included
set violators [electrical_violators]
if {$violators ne ""} {
    set count [regexp -all {VIOLATED} $violators]
    lappend misses "$count slew or load violators"
}

# Without a miss the layout is written as it stands.
if {[llength $misses]} {
    puts "eco: [join $misses {, }]"

    # Cells that stand keep their places, so that only new and resized cells
    # move when the rows are legalized.
    set standing {}
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend standing $inst
        }
    }

    global_route -start_incremental
    repair_design_all_nets
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin
    foreach inst $standing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }

    # Nets at new, resized or moved cells lose their wires and are routed again.
    set rerouted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $layout_dir/5_3_eco_drc.rpt -verbose 1
} else {
    puts "eco: no miss on the routed wires, nothing to change"
}

write_db $layout_dir/5_3_eco.odb

extract_layout
write_spef $layout_dir/5_3_eco.spef
read_spef $layout_dir/5_3_eco.spef
report_stage $layout_dir/5_3_eco.rpt

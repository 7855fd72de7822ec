set ::clock_tree_built 1
set step $::env(ROUTE_STEP)
set stage_input $::env(LAYOUT_DIR)/[dict get {global 4_2_cts.odb detailed 5_1_grt.odb} $step]
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
set_propagated_clock [all_clocks]
source_hook route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

if {$step eq "global"} {
    # Global routing stops on overflow, so that a layout that cannot be
    # routed in detail goes no further.
    global_route -congestion_iterations $congestion_iterations \
        -congestion_report_file $layout_dir/5_1_congestion.rpt

    # repair on global routes
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design_all_nets
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $layout_dir/5_1_congestion.rpt

    write_guides $layout_dir/5_1_grt.guide
    write_db $layout_dir/5_1_grt.odb

    estimate_parasitics -global_routing
    report_stage $layout_dir/5_1_grt.rpt
} else {
    # A database that lost its global routes takes them from the guides.
    if {![grt::have_routes]} {
        read_guides $layout_dir/5_1_grt.guide
    }

    # Detailed routing starts only where the global routes meet timing
    # within the entry limit.
    estimate_parasitics -global_routing
    foreach scene [sta::scenes] {
        foreach side {max min} {
            set slack [worst_slack $scene $side]
            if {$slack < -$route_entry_miss} {
                error [format "%s misses %s by %.1f ps at global route, past the %.1f ps that detailed routing may start with" \
                    [$scene name] [dict get {max setup min hold} $side] [expr {-$slack}] $route_entry_miss]
            }
        }
    }

    detailed_route -output_drc $layout_dir/5_2_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    source_hook routed

    write_db $layout_dir/5_2_route.odb

    # timing on extracted wires
    extract_layout
    write_spef $layout_dir/5_2_route.spef
    read_spef $layout_dir/5_2_route.spef
    report_stage $layout_dir/5_2_route.rpt
}

# The hold buffers that a global-routed layout foretells: those placed, and
# one for each hold end that the estimates read under the routed aim at the
# fast corner, in every mode.
set ::clock_tree_built 1
set stage_input $::env(LAYOUT_DIR)/5_1_grt.odb
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/scenes.tcl
foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set_propagated_clock [all_clocks]
source_hook route

if {![grt::have_routes]} {
    read_guides $layout_dir/5_1_grt.guide
}
estimate_parasitics -global_routing

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr placed
    }
}
set ends [dict create]
foreach scene [sta::scenes] {
    if {![string match *_fast [$scene name]]} {
        continue
    }
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $eco_hold_margin] {
        if {![$end is_latch_check]} {
            dict set ends [get_full_name [$end pin]] 1
        }
    }
}
set out [open $layout_dir/5_1_projection.txt w]
puts $out "hold buffers placed: $placed"
puts $out "hold ends under $eco_hold_margin ps at the fast corner: [dict size $ends]"
puts $out "projection: [expr {$placed + [dict size $ends]}]"
close $out
puts [exec cat $layout_dir/5_1_projection.txt]

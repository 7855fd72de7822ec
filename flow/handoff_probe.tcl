source [file join [file dirname [file normalize [info script]]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set probe_corner $::env(HANDOFF_CORNER)
set probe_port $::env(PROBE_PORT)
set probe_variant $::env(PROBE_VARIANT)
set corner_libraries [dict create slow $liberty_files fast $fast_liberty_files]

# A probe of one input port's setup in the hand-off model against the
# extracted layout, one corner and one variant a session:
#   ends     the layout's ends from the port by setup figure, each edge, as
#            the hand-off check times them (zero input delay, no uncertainty)
#   noderate the same without the block's derates
#   nocase   the same without the case analysis of scan_en and test_mode
#   model    the timing model written again, with every end from the port but
#            the worst falling one cut by a false path, then with that one
#            cut too, and then with the cuts taken back and that end's setup
#            check taken out
# Figures in ps; the setup figure is arrival - required + the capture edge.
foreach lib [dict get $corner_libraries $probe_corner] {
    read_liberty $lib
}
read_db $layout_dir/6_final.odb
read_spef $handoff_dir/${design}_$probe_corner.spef
set ::clock_tree_built [expr {$probe_variant eq "model"}]
read_sdc $handoff_dir/model_sdc/func.sdc
set_propagated_clock [all_clocks]

proc setup_ends {port edge} {
    set rows {}
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set figure [sta::time_sta_ui [expr {[$path data_arrival_time] - [$path data_required_time] \
                                                 + [$path target_clk_time]}]]
        lappend rows [list $figure [get_full_name [$path pin]] $path]
    }
    return [lsort -real -decreasing -index 0 $rows]
}

if {$probe_variant eq "model"} {
    set worst [lindex [setup_ends $probe_port fall] 0 2]
    set cut {}
    foreach edge {rise fall} {
        foreach row [setup_ends $probe_port $edge] {
            set end [[lindex $row 2] pin]
            if {[get_full_name $end] ne [get_full_name [$worst pin]] && [lsearch -exact $cut $end] < 0} {
                lappend cut $end
            }
        }
    }
    puts "probe model: $probe_port, [llength $cut] ends cut, [get_full_name [$worst pin]] kept"
    set_false_path -from [get_ports $probe_port] -to $cut
    puts "probe model: the timer now finds [llength [setup_ends $probe_port rise]] rising and [llength [setup_ends $probe_port fall]] falling ends"
    write_timing_model -library_name ${design}_probe $handoff_dir/check/probe_$probe_corner.lib
    puts "probe model: $probe_port, every end cut"
    set_false_path -from [get_ports $probe_port] -to [$worst pin]
    puts "probe model: the timer now finds [llength [setup_ends $probe_port rise]] rising and [llength [setup_ends $probe_port fall]] falling ends"
    write_timing_model -library_name ${design}_probe $handoff_dir/check/probe_all_$probe_corner.lib
    unset_path_exceptions -from [get_ports $probe_port] -to $cut
    unset_path_exceptions -from [get_ports $probe_port] -to [$worst pin]
    set end_cell [get_cells -of_objects [$worst pin]]
    set end_pin [get_property [$worst pin] lib_pin_name]
    puts "probe model: the setup check of [get_full_name $end_cell] ([get_property $end_cell ref_name]) from CLK to $end_pin taken out"
    set_disable_timing -from CLK -to $end_pin $end_cell
    puts "probe model: the timer now finds [llength [setup_ends $probe_port rise]] rising and [llength [setup_ends $probe_port fall]] falling ends"
    write_timing_model -library_name ${design}_probe $handoff_dir/check/probe_disabled_$probe_corner.lib
    exit
}

set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk [get_ports $probe_port]
switch $probe_variant {
    ends {}
    noderate { unset_timing_derate }
    nocase {
        unset_case_analysis [get_ports test_mode]
        unset_case_analysis [get_ports scan_en]
    }
    default { error "unknown probe variant $probe_variant" }
}
foreach edge {rise fall} {
    set rows [setup_ends $probe_port $edge]
    puts "probe $probe_variant $probe_corner $probe_port $edge: [llength $rows] ends"
    foreach row [lrange $rows 0 4] {
        puts [format "  %9.3f  %s" [lindex $row 0] [lindex $row 1]]
    }
}

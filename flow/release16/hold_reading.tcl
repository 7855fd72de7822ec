# The hold slack of a routed layout at the fast corner in one mode, read by
# OpenROAD's timer on its own extraction of the layout's DEF (written to
# READ_SPEF), as the sign-off reads it: one corner and one mode a session. Every end under READ_BELOW ps is written
# to READ_OUT with its slack. The hold margin stage (margin.tcl) starts it.
set ::clock_tree_built 1
source flow/config.tcl
foreach file $::env(FLOW_SETTINGS) {
    source $file
}
set mode $::env(READ_MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $fast_liberty_files {
    read_liberty $lib
}
read_def $::env(READ_DEF)
read_sdc constraints/$mode.sdc
# OpenROAD's own extraction of the DEF's wires, by the same rules and via
# resistances as the flow's
foreach {layer ohms} [concat {V0 0.0} $via_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(READ_SPEF)
read_spef $::env(READ_SPEF)
# the port budgets count from the clock arrival on the extracted wires
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# every path group, clock gating checks included
set out [open $::env(READ_OUT) w]
set count 0
set worst ""
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(READ_BELOW)] {
    set slack [get_property $path slack]
    puts $out [list [get_full_name [get_property $path endpoint]] [format %.3f $slack]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    incr count
}
close $out
if {![llength [find_timing_paths -path_delay min]]} {
    error "hold reading: no hold path in mode $mode"
}
puts [format "hold reading: %s, %d ends under %s ps%s" $mode $count $::env(READ_BELOW) \
    [expr {$worst eq "" ? "" : [format ", the worst %.3f ps" $worst]}]]

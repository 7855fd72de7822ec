# worst endpoints of the final layout in every mode, and the slack of a
# given list of endpoints, on the flow's own extraction
set ::clock_tree_built 1
set stage_input $::env(LAYOUT_DIR)/6_final.odb
source flow/setup.tcl
source $flow_dir/scenes.tcl
foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final.spef

set out [open $::env(SLACK_OUT) w]
foreach scene [sta::scenes] {
    set name [$scene name]
    set side [expr {[string match *_fast $name] ? "min" : "max"}]
    set count 0
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        puts $out [format "worst\t%s\t%s\t%.1f\t%s\t%s" $name $side [sta::time_sta_ui [$end slack]] \
            [get_full_name [$end pin]] [get_full_name [lindex [[$end path] pins] 0]]]
        if {[incr count] == 12} {
            break
        }
    }
}

# endpoints asked for, one a line: mode side pin
if {[info exists ::env(SLACK_ENDS)] && [file exists $::env(SLACK_ENDS)]} {
    set ends [open $::env(SLACK_ENDS)]
    while {[gets $ends line] >= 0} {
        lassign [split $line \t] mode side pin
        set corner [expr {$side eq "min" ? "fast" : "slow"}]
        set pattern [string map {[ {\[} ] {\]}} $pin]
        set object [expr {[string first / $pin] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
        set paths [expr {[llength $object] ? [find_timing_paths -path_delay $side -scenes ${mode}_$corner -to $object -group_path_count 1] : {}}]
        set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
        puts $out [format "asked\t%s_%s\t%s\t%s\t%s" $mode $corner $side $slack $pin]
    }
    close $ends
}
close $out

# Every stage from the clock tree on times each repair mode at the slow and
# the fast corner. The macros have one view, which serves every corner. The
# typical libraries are read here too, because no library can be added once
# the scenes stand.
foreach lib [concat $fast_liberty_files $typical_liberty_files] {
    if {$lib ni $liberty_files} {
        read_liberty $lib
    }
}
foreach mode $timing_modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}

proc reread_constraints {} {
    foreach mode $::timing_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    set_propagated_clock [all_clocks]
}

proc picoseconds {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# The lockup latches borrow time, so their ends always show zero slack and
# are passed over here.
proc worst_slack {scene side} {
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 3 -sort_by_slack] {
        if {![$end is_latch_check]} {
            return [sta::time_sta_ui [$end slack]]
        }
    }
    return 0.0
}

# timing, clocks and area of a stage
proc report_stage {file} {
    set report [open $file w]
    puts $report [format "%-12s %10s %12s %10s %12s" scene setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach scene [sta::scenes] {
        puts $report [format "%-12s %10s %12s %10s %12s" [$scene name] \
            [format %.1f [worst_slack $scene max]] [picoseconds [sta::total_negative_slack_scene_cmd $scene max]] \
            [format %.1f [worst_slack $scene min]] [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts $report ""

    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts $report [format "cells %d (no taps or fill), cell area %.1f um2" $cells $area]
    close $report

    report_design_area >> $file
    foreach scene [sta::scenes] {
        report_clock_skew -scenes $scene >> $file
        report_clock_latency -scenes $scene >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    foreach scene [sta::scenes] {
        report_checks -path_delay max -scenes $scene -group_path_count 10 -format end >> $file
        report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $file
    }
    foreach scene [sta::scenes] {
        report_checks -path_delay min_max -scenes $scene -fields {slew capacitance fanout} >> $file
    }
}

set ::clock_tree_built 1
set stage_input $::env(LAYOUT_DIR)/$::env(FINISH_INPUT).odb
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
set_propagated_clock [all_clocks]
source_hook finish

# Plain fillers close the rows. Decap cells are left out, because put in
# after routing they can break the spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

# checks
set reports $layout_dir/6_final_checks.rpt
set antennas [check_antennas -report_file $layout_dir/6_final_antennas.rpt]
drt::check_drc -output_file $layout_dir/6_final_drc.rpt
set markers 0
set drc [open $layout_dir/6_final_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc
set report [open $reports w]
puts $report "antenna violations: $antennas (the technology LEF of ASAP7 states no antenna rules)"
puts $report "markers of the rule check: $markers"
close $report

write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells $physical_cells $layout_dir/6_final.v

# every mode on extracted wires, those that no repair looks at included,
# and the main mode at the typical corner too
foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set main_mode [lindex $timing_modes 0]
define_scene ${main_mode}_typical -mode $main_mode -liberty $typical_liberty_files
set_propagated_clock [all_clocks]
extract_layout
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
report_stage $layout_dir/6_final.rpt

# Sign-off limits the slew at register clock pins at the typical corner.
# The worst over all corners is taken here, which bounds the typical one.
set report [open $reports a]
set worst 0.0
set where ""
set over 0
set pins [all_registers -clock_pins]
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
    }
}
puts $report [format "clock pin slew: worst %.1f ps over all corners, at %s; %d of %d pins over %.0f ps" \
    $worst $where $over [llength $pins] $clock_slew_limit]

# Port registers must lie within the specification's window of the mean
# clock arrival, at every corner of the main mode.
dict for {clock patterns} $port_registers_of {
    set period [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
    set window [expr {max($port_skew_share * $period, $port_skew_least)}]
    set registers {}
    foreach pin [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only] {
        lappend registers [get_full_name [$pin instance]]
    }
    foreach pin [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only] {
        lappend registers [get_full_name [$pin instance]]
    }
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        if {![string match ${main_mode}_* $scene]} {
            continue
        }
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        set where ""
        dict for {pin time} $pins {
            if {[get_full_name [$pin instance]] in $registers && abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set where [get_full_name $pin]
            }
        }
        puts $report [format "%-8s %-11s mean %6.1f ps over %d sinks (%.1f to %.1f), port registers up to %.1f ps off, window %.0f ps, at %s" \
            $clock $scene $mean [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst $window $where]
    }
}
close $report

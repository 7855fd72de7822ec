# Setup at the slow corner or hold at the fast one on the ports of a clock's
# tightest budgets, a corner a session as sign-off reads them: each mode that
# times the ports gets one scene at this corner, so that the port budgets
# count from this corner's mean clock arrival.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. config.tcl]
foreach file $::env(FLOW_SETTINGS) {
    source $file
}
set corner $::env(PORT_CHECK_CORNER)
set side [dict get {slow max fast min} $corner]
set libraries [dict get [list slow $liberty_files fast $fast_liberty_files] $corner]

foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(PORT_CHECK_DB)
foreach mode $port_check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
read_spef $::env(PORT_CHECK_SPEF)
foreach mode $port_check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

# the cells of a path's data part, each with its delay on the path
proc data_cells {path} {
    set cells {}
    set last ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" && $last ne ""} {
            lappend cells [get_full_name [$pin instance]] [get_property [$pin instance] ref_name] [expr {$time - $last}]
        }
        set last $time
    }
    return $cells
}

set out [open $::env(PORT_CHECK_OUT) w]
set details [open $::env(PORT_CHECK_OUT).ends w]
foreach {class ports} $port_check_classes {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set ends [concat [get_fanout -from $inputs -endpoints_only] $outputs]
    set worst ""
    set where ""
    foreach end $ends {
        set end_worst ""
        set by_mode {}
        foreach mode $port_check_modes {
            set paths [find_timing_paths -path_delay $side -scenes [sta::find_scene ${mode}_$corner] -to $end]
            if {![llength $paths]} {
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            lappend by_mode $mode $slack
            if {$end_worst eq "" || $slack < $end_worst} {
                set end_worst $slack
                set end_path [lindex $paths 0]
                set end_mode $mode
            }
        }
        if {$end_worst eq ""} {
            continue
        }
        puts $details [list $class [get_full_name $end] $end_worst [data_cells $end_path] $by_mode]
        if {$worst eq "" || $end_worst < $worst} {
            set worst $end_worst
            set where "[get_full_name $end] in $end_mode"
        }
    }
    if {$worst eq ""} {
        error "port check: no timed path ends at the $class ports"
    }
    puts $out [format "%s %s %.2f %s" $class [dict get {max setup min hold} $side] $worst $where]
}
close $out
close $details

set stage_input $::env(FIGURES_DB)
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/scenes.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FIGURES_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FIGURES_OUT) w]

# area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ni $physical_cells} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $out "cells $cells"
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "macro_area_um2 [format %.1f $macro_area]"
puts $out "core_area_um2 [format %.1f $core_area]"
puts $out "utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $out "start_utilization_pct [format %.2f [expr {100 * $core_utilization}]]"
puts $out "utilization_ceiling_pct [format %.2f [expr {100 * $utilization_ceiling}]]"

# insertion delay and skew at the register clock pins, derates included
set main_mode [lindex $timing_modes 0]
foreach scene [list ${main_mode}_slow ${main_mode}_fast] {
    set corner [lindex [split $scene _] end]
    foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
        with_output_to_variable text {report_clock_latency -clock $clock -scenes $scene -digits 2}
        set edge ""
        foreach line [split $text \n] {
            if {[regexp {^(rise|fall) -> } $line -> edge]} {
                continue
            }
            if {$edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
                puts $out "latency_min_${clock}_${corner}_ps $early"
                puts $out "latency_max_${clock}_${corner}_ps $late"
            }
            if {$edge eq "rise" && [regexp {^\s*([-\d.]+) skew$} $line -> skew]} {
                puts $out "skew_${clock}_${corner}_ps $skew"
            }
        }
    }

    # macro clock pins against the register tree
    set early {}
    set late {}
    foreach inst [macro_instances] {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name ni {clk rclk wclk}} {
                continue
            }
            with_output_to_variable text {report_arrival -scene $scene -digits 2 [get_pins [string map {\\ {}} [$inst getName]]/$name]}
            if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> first last]} {
                lappend early $first
                lappend late $last
            }
        }
    }
    puts $out "macro_clock_pins_${corner} [llength $early]"
    if {[llength $early]} {
        puts $out "macro_clock_min_${corner}_ps [tcl::mathfunc::min {*}$early]"
        puts $out "macro_clock_max_${corner}_ps [tcl::mathfunc::max {*}$late]"
    }
}
close $out

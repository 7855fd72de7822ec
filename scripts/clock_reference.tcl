# the mean clock arrival that the port budgets count from, and the register
# that the constraints take as its reference, one corner a session
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
foreach file $::env(FLOW_SETTINGS) {
    source $file
}

proc fail {message} {
    puts "FAIL clock reference: $message"
    exit 1
}

set corner $::env(REFERENCE_CORNER)

# One mode is read where the port check reads four. Such a session held
# 1.7 GB against 11.9 GB, and on releases 1.3 and 1.4 at FF the four scenes
# gave the same mean to 1e-7 ps and the same reference.
set mode [expr {[info exists ::env(REFERENCE_MODE)] ? $::env(REFERENCE_MODE) : "func"}]
set clock_name [expr {[info exists ::env(REFERENCE_CLOCK)] ? $::env(REFERENCE_CLOCK) : "clk"}]
set near_ps [expr {[info exists ::env(REFERENCE_NEAR_PS)] ? $::env(REFERENCE_NEAR_PS) : 0.05}]
if {![dict exists {slow 1 fast 1} $corner]} {
    fail "REFERENCE_CORNER is $corner, not slow or fast"
}
set libraries [dict get [list slow $liberty_files fast $fast_liberty_files] $corner]
foreach file [list $::env(REFERENCE_DB) $::env(REFERENCE_SPEF) constraints/$mode.sdc] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}

foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(REFERENCE_DB)
read_sdc -mode $mode constraints/$mode.sdc
define_scene ${mode}_$corner -mode $mode -liberty $libraries
read_spef $::env(REFERENCE_SPEF)
read_sdc -mode $mode constraints/$mode.sdc
set_propagated_clock [all_clocks]

# the reference as the constraints choose it
set words [at_mean_arrival $clock_name]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
    fail "the constraints give $clock_name no reference pin: $words"
}
set reference [get_full_name [lindex $words [expr {$at + 1}]]]

# registers as the mean takes them, less macros and clock gates
set rows {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
        continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        continue
    }
    lappend rows [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
}
if {![llength $rows]} {
    fail "no register of $clock_name has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]] / [llength $rows]}]

# the clock cells from the root to a pin
proc tree_cells {pin_name} {
    set cells {}
    set pin [get_pins $pin_name]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set cell [$driver instance]
        set cells [linsert $cells 0 "[get_full_name $cell] [get_property $cell ref_name]"]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set pin ""
        foreach input $inputs {
            if {[sta::is_clock $input]} {
                set pin $input
            }
        }
        if {$pin eq ""} {
            break
        }
    }
    return $cells
}

set ranked [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 3] - $mean)}] {*}$row}]]
set near {}
foreach row $ranked {
    if {[lindex $row 0] > $near_ps} {
        break
    }
    lappend near $row
}
set near_early [lsort -real [lmap row $near {lindex $row 2}]]
set near_late [lsort -real [lmap row $near {lindex $row 3}]]
set reference_row [lsearch -exact -inline -index 1 $ranked $reference]
if {$reference_row eq ""} {
    fail "the reference $reference is not among the registers of $clock_name"
}

set out [open $::env(REFERENCE_OUT) w]
puts $out "database $::env(REFERENCE_DB)"
puts $out "corner $corner, mode $mode, clock $clock_name"
puts $out [format "registers %d, mean midway arrival %.4f ps" [llength $rows] $mean]
lassign $reference_row gap name early late midway
puts $out [format "reference %s: early %.3f, midway %.4f, late %.3f ps, %.4f ps off the mean" $name $early $midway $late \
    [expr {$midway - $mean}]]
puts $out "reference tree: [join [tree_cells $name] {, }]"
puts $out [format "registers within %.2f ps of the mean: %d, early %.3f to %.3f ps, late %.3f to %.3f ps" $near_ps \
    [llength $near] [lindex $near_early 0] [lindex $near_early end] [lindex $near_late 0] [lindex $near_late end]]
puts $out ""
puts $out [format "%-70s %9s %9s %9s %9s" "nearest registers" early midway late off]
foreach row [lrange $ranked 0 9] {
    lassign $row gap name early late midway
    puts $out [format "%-70s %9.3f %9.4f %9.3f %9.4f" $name $early $midway $late [expr {$midway - $mean}]]
}
close $out

set listing [open $::env(REFERENCE_OUT).arrivals w]
foreach row [lsort -index 0 $rows] {
    puts $listing [format "%s %.4f %.4f" {*}[lrange $row 0 2]]
}
close $listing

# worst paths to the ends asked for, with the reference's tree in full
if {[info exists ::env(REFERENCE_ENDS)]} {
    set side [dict get {slow max fast min} $corner]
    set paths [open $::env(REFERENCE_OUT).paths w]
    foreach end $::env(REFERENCE_ENDS) {
        set pins [get_pins -quiet $end]
        if {$pins eq ""} {
            set pins [get_ports -quiet $end]
        }
        if {$pins eq ""} {
            fail "no pin or port $end"
        }
        with_output_to_variable text {
            report_checks -path_delay $side -to $pins -format full_clock_expanded -digits 3
        }
        puts $paths $text
    }
    close $paths
}

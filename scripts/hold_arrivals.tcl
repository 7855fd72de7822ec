# hold buffers of a database by class, by the clocks of the worst hold path
# through each, and by the clock arrivals of that path at one corner
set ::clock_tree_built 1

proc fail {message} {
    puts "FAIL hold arrivals: $message"
    exit 1
}

proc require_files {files} {
    foreach file $files {
        if {![file isfile $file]} {
            fail "$file is missing"
        }
    }
}

# names of the hold buffers that a stage's database holds, for the stage
# column of a later database
if {[info exists ::env(ARRIVALS_NAMES_OUT)]} {
    require_files [list $::env(ARRIVALS_DB)]
    read_db $::env(ARRIVALS_DB)
    set names [open $::env(ARRIVALS_NAMES_OUT) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            puts $names [$inst getName]
        }
    }
    close $names
    exit 0
}

set libraries $::env(ARRIVALS_LIBS)
# The repair modes by default. With capture and mbist as well, the session
# took 12 GB on release 1.2, and no buffer's worst path lay in either.
set modes [expr {[info exists ::env(ARRIVALS_MODES)] ? $::env(ARRIVALS_MODES) : {func shift}}]
# A database before routing (ARRIVALS_SPEF empty) is read on placement
# estimates, with the clock tree stage's hook for the estimates.
set spef [expr {[info exists ::env(ARRIVALS_SPEF)] ? $::env(ARRIVALS_SPEF) : ""}]
require_files [concat $libraries [list $::env(ARRIVALS_DB)] [expr {$spef eq "" ? {} : [list $spef]}]]

# stage names, earliest first: label and the file of names the stage held
set stages {}
if {[info exists ::env(ARRIVALS_STAGES)]} {
    foreach {label file} $::env(ARRIVALS_STAGES) {
        require_files [list $file]
        set handle [open $file]
        set held [split [string trim [read $handle]] \n]
        close $handle
        if {![llength $held]} {
            fail "$file names no hold buffer"
        }
        foreach name $held {
            if {![info exists stage_of($name)]} {
                set stage_of($name) $label
            }
        }
        lappend stages $label
    }
}

# one corner, the modes asked for
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(ARRIVALS_DB)
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_hold -mode $mode -liberty $libraries
}
if {$spef eq ""} {
    set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    source tools/layout_cts.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# The port budgets count from the mean clock arrival, which the constraints
# take from the extracted tree, so they are read again after the wires.
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
set_propagated_clock [all_clocks]

# classes of hold_buffers.tcl: the endpoints in the fanout, a macro input
# first, then a scan input, and the start points in the fanin
proc class_of {pin} {
    set kinds {}
    foreach end [get_fanout -from $pin -endpoints_only] {
        set name [get_full_name $end]
        if {[$end is_top_level_port]} {
            lappend kinds output
            continue
        }
        set lib_cell [get_name [get_property [$end instance] liberty_cell]]
        if {[string match "fake*" $lib_cell]} {
            lappend kinds "macro $lib_cell"
        } elseif {[string match "*/SI" $name] || [string match "scan_lockup*" $name]} {
            lappend kinds scan
        } elseif {[string match "u_reg_port.*" $name] || [string match "u_tap.*" $name]} {
            lappend kinds port_clock
        } else {
            lappend kinds register
        }
    }
    set from_port 0
    set from_macro 0
    foreach start [get_fanin -to $pin -startpoints_only] {
        if {[$start is_top_level_port]} {
            set from_port 1
        } elseif {[string match "fake*" [get_name [get_property [$start instance] liberty_cell]]]} {
            set from_macro 1
        }
    }
    foreach kind $kinds {
        if {[string match "macro *" $kind]} {
            return "macro input, [lindex $kind 1]"
        }
    }
    if {"scan" in $kinds} {
        return "scan path"
    }
    if {"port_clock" in $kinds} {
        return [expr {$from_port ? "register port or TAP, from a port" : "register port or TAP, internal"}]
    }
    if {$from_port} {
        return "other port input"
    }
    if {"register" in $kinds} {
        return [expr {$from_macro ? "macro output to register" : "register to register"}]
    }
    if {"output" in $kinds} {
        return "output port"
    }
    return "no endpoint"
}

proc is_macro {pin} {
    return [expr {![$pin is_top_level_port] && [string match "fake*" [get_name [get_property [$pin instance] liberty_cell]]]}]
}

# Clock arrivals of a hold path in ps: the early launch at the start
# register's or macro's clock pin, the late capture at the end's, the
# common path credit, and the midway arrivals at both pins, which leave
# the derates out. A port launches at its own data arrival, the mean
# arrival that its budget counts from plus the pin's input delay, and has
# no midway figure.
proc midway {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc path_arrivals {end} {
    set path [$end path]
    set start [$path start_path]
    set start_pin [$start pin]
    set launch_mid ""
    if {[$start_pin is_top_level_port]} {
        set launch [sta::time_sta_ui [$start arrival]]
    } else {
        set pins [$path pins]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
        if {$clock_pin eq ""} {
            return {}
        }
        set launch [get_property $clock_pin arrival_min_rise]
        set launch_mid [midway $clock_pin]
    }
    set capture [sta::time_sta_ui [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
    set credit [expr {-[sta::time_sta_ui [$end crpr]]}]
    set capture_pin [get_property $end endpoint_clock_pin]
    set capture_mid [expr {$capture_pin eq "" || $capture_pin eq "NULL" ? "" : [midway $capture_pin]}]
    return [list $launch $capture $credit $launch_mid $capture_mid]
}

# A figure of one decimal, without the sign of a zero.
proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]]
}

# cell delay of the hold buffers on a path, and their number
proc buffer_delay {end} {
    set delay 0.0
    set count 0
    set last ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {![$pin is_top_level_port] && [regexp {^hold[0-9]+/Y$} [get_full_name $pin]] && $last ne ""} {
            set delay [expr {$delay + $time - $last}]
            incr count
        }
        set last $time
    }
    return [list $delay $count]
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

# worst hold path through each buffer over the modes
set block [ord::get_db_block]
set rows {}
set untimed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set input [get_pins $name/A]
    set stage [expr {[info exists stage_of($name)] ? $stage_of($name) : "routed"}]
    set worst ""
    foreach mode $modes {
        foreach end [find_timing_paths -path_delay min -through $input -scenes [sta::find_scene ${mode}_hold]] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $end $mode]
            }
        }
    }
    set class [class_of $input]
    if {$worst eq ""} {
        incr untimed
        lappend rows [list $name [[$inst getMaster] getName] $stage $class none {*}[lrepeat 14 -]]
        continue
    }
    lassign $worst slack end mode
    set arrivals [path_arrivals $end]
    if {![llength $arrivals]} {
        fail "no launch clock pin on the path through $name"
    }
    lassign $arrivals launch capture credit launch_mid capture_mid
    set check [expr {$capture - $credit - $launch}]
    set skew [expr {$launch_mid eq "" || $capture_mid eq "" ? "" : $capture_mid - $launch_mid}]
    lassign [buffer_delay $end] delay count
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_kind [expr {[$start is_top_level_port] ? "port" : ([is_macro $start] ? "macro" : "register")}]
    set end_kind [expr {[$finish is_top_level_port] ? "port" : ([is_macro $finish] ? "macro" : "register")}]
    lappend rows [list $name [[$inst getMaster] getName] $stage $class $mode \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        $start_kind $end_kind [figure $launch] [figure $capture] [figure $credit] [figure $check] [figure $skew] \
        [figure $slack] $count [figure $delay] [figure [expr {$slack - $delay}]] [get_full_name $finish]]
}
if {![llength $rows]} {
    fail "$::env(ARRIVALS_DB) holds no hold buffer"
}
if {$untimed == [llength $rows]} {
    fail "no hold path is timed through any buffer"
}

set listing [open $::env(ARRIVALS_OUT).buffers w]
puts $listing [join {buffer cell stage class mode launch_clock capture_clock start end launch_ps capture_ps
    common_credit_ps check_ps skew_ps slack_ps buffers_on_path buffer_delay_ps slack_without_ps endpoint} \t]
foreach row $rows {
    puts $listing [join $row \t]
}
close $listing

# figures of a group of rows
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} {
        return "-"
    }
    return [figure [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] : \
        ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]]
}

proc summary {rows} {
    set credits {}
    set checks {}
    set skews {}
    set slacks {}
    set without {}
    set margin_only 0
    foreach row $rows {
        lassign $row - - - - mode - - - - - - credit check skew slack - - unbuffered
        if {$mode eq "none"} {
            continue
        }
        lappend credits $credit
        lappend checks $check
        if {$skew ne "-"} {
            lappend skews $skew
        }
        lappend slacks $slack
        lappend without $unbuffered
        if {$unbuffered >= 0} {
            incr margin_only
        }
    }
    return [list [llength $rows] [llength $checks] [median $credits] [median $checks] [median $skews] [median $slacks] \
        [median $without] $margin_only]
}

proc group_rows {rows key_of} {
    set groups [dict create]
    foreach row $rows {
        dict lappend groups [apply $key_of $row] $row
    }
    return $groups
}

set header [format "%-44s %7s %6s %7s %7s %7s %7s %7s %8s" group buffers timed credit check skew slack unbuf unbuf>=0]
proc table {out title groups} {
    puts $out $title
    puts $out $::header
    foreach key [lsort [dict keys $groups]] {
        puts $out [format "%-44s %7d %6d %7s %7s %7s %7s %7s %8d" $key {*}[summary [dict get $groups $key]]]
    }
    puts $out ""
}

set out [open $::env(ARRIVALS_OUT) w]
puts $out "database $::env(ARRIVALS_DB)"
puts $out "modes $modes, one corner"
puts $out "hold buffers [llength $rows], with no hold path in any mode $untimed"
puts $out "medians in ps: credit = common clock path credit, check = late capture - credit - early launch,"
puts $out "skew = midway capture - midway launch,"
puts $out "unbuf = slack less the hold buffers' delay on the path; unbuf>=0 counts the buffers whose path meets hold without them"
puts $out ""

table $out "by class" [group_rows $rows {{row} {lindex $row 3}}]
table $out "by stage" [group_rows $rows {{row} {lindex $row 2}}]
if {[llength $stages]} {
    table $out "by class and stage" [group_rows $rows {{row} {format "%s, %s" [lindex $row 3] [lindex $row 2]}}]
}

# clock pair of the worst path, with the port or macro at either end
table $out "by clock pair and mode" [group_rows $rows {{row} {
    lassign $row - - - - mode launch capture start end
    if {$mode eq "none"} {
        return "no hold path"
    }
    set from [expr {$start eq "port" ? "port ($launch)" : ($start eq "macro" ? "macro ($launch)" : $launch)}]
    set to [expr {$end eq "port" ? "port ($capture)" : ($end eq "macro" ? "macro ($capture)" : $capture)}]
    return "$from -> $to, $mode"
}}]

set bins {-10 0 10 20 30 40}
proc bin_of {value} {
    set index 0
    while {$index < [llength $::bins] && $value >= [lindex $::bins $index]} {
        incr index
    }
    if {$index == 0} {
        return "$index: below [lindex $::bins 0] ps"
    }
    if {$index == [llength $::bins]} {
        return "$index: [lindex $::bins end] ps and above"
    }
    return "$index: [lindex $::bins [expr {$index - 1}]] to [lindex $::bins $index] ps"
}
table $out "by check difference" [group_rows $rows {{row} {
    return [expr {[lindex $row 4] eq "none" ? "no hold path" : [bin_of [lindex $row 12]]}]
}}]
table $out "by midway skew" [group_rows $rows {{row} {
    return [expr {[lindex $row 13] eq "-" ? "no midway figure" : [bin_of [lindex $row 13]]}]
}}]

# macro clock pins against the registers of their clock, midway arrivals,
# with the cells that drive the macro clock nets
set register_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    if {[string match "fake*" [get_name [get_property [$pin instance] liberty_cell]]]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend register_arrivals [get_name $clock] [midway $pin]
    }
}
puts $out "macro clock pins, midway arrival less the median of the registers of the same clock"
puts $out [format "%-20s %6s %9s %9s %9s  %s" macro pins median least most drivers]
set macro_rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set offset [expr {[midway $pin] - [median [dict get $register_arrivals $clock]]}]
        set driver [[[$net getFirstOutput] getInst] getMaster]
        dict lappend macro_rows [[$inst getMaster] getName] [list $offset [$driver getName]]
    }
}
if {![dict size $macro_rows]} {
    fail "no macro clock pin is found"
}
foreach macro [lsort [dict keys $macro_rows]] {
    set offsets [lmap row [dict get $macro_rows $macro] {lindex $row 0}]
    set drivers [dict create]
    foreach row [dict get $macro_rows $macro] {
        dict incr drivers [lindex $row 1]
    }
    set sorted [lsort -real $offsets]
    puts $out [format "%-20s %6d %9s %9.1f %9.1f  %s" $macro [llength $offsets] [median $offsets] \
        [lindex $sorted 0] [lindex $sorted end] [join [lmap {cell count} $drivers {format "%s %d" $cell $count}] {, }]]
}
puts $out ""

# The same figures over every timed hold end between registers or macros
# of one clock, buffered or not, for the spread of the tree.
puts $out "every hold end from a register or macro to a register or macro of the same clock"
puts $out [format "%-8s %-28s %8s %8s" mode bin by_check by_skew]
foreach mode {func shift} {
    if {$mode ni $modes} {
        continue
    }
    set by_check [dict create]
    set by_skew [dict create]
    set credits {}
    set checks {}
    set skews {}
    set seen [dict create]
    foreach end [find_timing_paths -path_delay min -scenes [sta::find_scene ${mode}_hold] \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set key [get_full_name $finish]
        if {[dict exists $seen $key] || [$start is_top_level_port] || [$finish is_top_level_port] || [$end is_latch_check]} {
            continue
        }
        if {[clock_name [get_property $end startpoint_clock]] ne [clock_name [get_property $end endpoint_clock]]} {
            continue
        }
        set arrivals [path_arrivals $end]
        if {![llength $arrivals] || [lindex $arrivals 4] eq ""} {
            continue
        }
        dict set seen $key 1
        lassign $arrivals launch capture credit launch_mid capture_mid
        set check [expr {$capture - $credit - $launch}]
        set skew [expr {$capture_mid - $launch_mid}]
        lappend credits $credit
        lappend checks $check
        lappend skews $skew
        dict incr by_check [bin_of $check]
        dict incr by_skew [bin_of $skew]
    }
    if {![dict size $seen]} {
        fail "no hold end is timed in $mode"
    }
    foreach bin [lsort -unique [concat [dict keys $by_check] [dict keys $by_skew]]] {
        puts $out [format "%-8s %-28s %8d %8d" $mode $bin \
            [expr {[dict exists $by_check $bin] ? [dict get $by_check $bin] : 0}] \
            [expr {[dict exists $by_skew $bin] ? [dict get $by_skew $bin] : 0}]]
    }
    puts $out [format "%-8s %-28s %8s %8s" $mode "median, [dict size $seen] ends" [median $checks] [median $skews]]
    puts $out [format "%-8s %-28s %8s" $mode "median common credit" [median $credits]]
}
close $out

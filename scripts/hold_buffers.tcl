# hold buffers of a database by the class of the endpoint they serve
set stage_input $::env(HOLD_DB)
source flow/setup.tcl
set block [ord::get_db_block]
set hold_pattern {^hold[0-9]+$}

proc is_hold {inst} {
    return [regexp $::hold_pattern [$inst getName]]
}

# Each buffer is classed by the endpoints in its fanout cone, a macro input
# first, then a scan input, and by the start points in its fanin cone.
proc class_of {inst} {
    set pin [get_pins [$inst getName]/A]
    set kinds {}
    foreach end [get_fanout -from $pin -endpoints_only] {
        set name [get_full_name $end]
        if {[$end is_top_level_port]} {
            lappend kinds output
            continue
        }
        set cell [$end instance]
        set lib_cell [get_name [get_property $cell liberty_cell]]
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

# The stage that added a buffer is the first earlier stage whose list of
# names holds it (HOLD_STAGE_NAMES: stage and file, in the flow's order).
set stage_of [dict create]
set stages {}
if {[info exists ::env(HOLD_STAGE_NAMES)]} {
    foreach {stage file} $::env(HOLD_STAGE_NAMES) {
        lappend stages $stage
        set names [open $file]
        foreach name [split [string trim [read $names]] \n] {
            if {![dict exists $stage_of $name]} {
                dict set stage_of $name $stage
            }
        }
        close $names
    }
}
lappend stages [file rootname [file tail $::env(HOLD_DB)]]
set by_stage [dict create]

set counts [dict create]
set areas [dict create]
set total 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set class [class_of $inst]
    set master [$inst getMaster]
    dict incr counts $class
    if {![dict exists $areas $class]} {
        dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr counts "cell [$master getName]"
    set stage [expr {[dict exists $stage_of [$inst getName]] ? [dict get $stage_of [$inst getName]] : [lindex $stages end]}]
    dict incr by_stage [list $class $stage]
}

set report [open $::env(HOLD_OUT) w]
puts $report [format "%-44s %7s %10s" class buffers area_um2]
foreach class [lsort [dict keys $counts]] {
    if {[string match "cell *" $class]} {
        continue
    }
    puts $report [format "%-44s %7d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts $report [format "%-44s %7d" total $total]
puts $report ""
foreach class [lsort [dict keys $counts]] {
    if {[string match "cell *" $class]} {
        puts $report [format "%-44s %7d" $class [dict get $counts $class]]
    }
}
if {[llength $stages] > 1} {
    puts $report ""
    puts $report [format "%-44s %s" "by the stage that added them" [join [lmap stage $stages {format %10s $stage}] ""]]
    foreach class [concat [lsort [dict keys $areas]] total] {
        set row {}
        foreach stage $stages {
            set count 0
            dict for {key value} $by_stage {
                if {[lindex $key 1] eq $stage && ($class eq "total" || [lindex $key 0] eq $class)} {
                    incr count $value
                }
            }
            lappend row [format %10d $count]
        }
        puts $report [format "%-44s %s" $class [join $row ""]]
    }
}
close $report

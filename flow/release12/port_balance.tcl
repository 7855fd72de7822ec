# Balances setup against hold on the ports of one class by the threshold
# voltage of the cells on their data paths, which leaves every cell's
# footprint and wires as they are. Each path's slacks come from sessions of
# one corner (port_check.tcl): setup at the slow corner, hold at the fast.
# A step from RVT to LVT or from LVT to SLVT speeds a cell by the factors
# below, read from the kit's buffer and delay cell tables.
set flavour_order {R L SL}
set speedup {R {0.77 0.85} L {0.84 0.89}}

proc read_port_ends {file class} {
    set ends [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign $line line_class end slack cells
        if {$line_class eq $class} {
            dict set ends $end [list $slack $cells]
        }
    }
    close $in
    return $ends
}

proc flavour_of {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        return ""
    }
    return [list $stem $flavour]
}

# the next flavour in a direction, faster or slower, and the delay factors of
# that step at the slow and the fast corner
proc flavour_step {flavour direction} {
    set index [lsearch $::flavour_order $flavour]
    if {$direction eq "faster"} {
        if {$index >= [llength $::flavour_order] - 1} {
            return ""
        }
        return [list [lindex $::flavour_order [expr {$index + 1}]] {*}[dict get $::speedup $flavour]]
    }
    if {$index <= 0} {
        return ""
    }
    set next [lindex $::flavour_order [expr {$index - 1}]]
    lassign [dict get $::speedup $next] slow fast
    return [list $next [expr {1.0 / $slow}] [expr {1.0 / $fast}]]
}

proc balance_ports {slow_file fast_file class setup_aim hold_aim} {
    set slow_ends [read_port_ends $slow_file $class]
    set fast_ends [read_port_ends $fast_file $class]
    set block [ord::get_db_block]
    set db [ord::get_db]

    # a cell shared by the paths of several ends is left alone
    set uses [dict create]
    dict for {end entry} $slow_ends {
        foreach {inst master delay} [lindex $entry 1] {
            dict incr uses $inst
        }
    }

    set swaps 0
    dict for {end entry} $slow_ends {
        if {![dict exists $fast_ends $end]} {
            continue
        }
        lassign $entry setup slow_cells
        lassign [dict get $fast_ends $end] hold fast_cells
        set cells [dict create]
        foreach {inst master delay} $slow_cells {
            if {[dict get $uses $inst] == 1 && [flavour_of $master] ne "" && [regexp {^(BUF|HB)} $master]} {
                dict set cells $inst [list $master $delay 0.0]
            }
        }
        foreach {inst master delay} $fast_cells {
            if {[dict exists $cells $inst]} {
                dict set cells $inst [lreplace [dict get $cells $inst] 2 2 $delay]
            }
        }
        if {$hold < $hold_aim && $setup > $setup_aim} {
            set direction slower
        } elseif {$setup < $setup_aim && $hold > $hold_aim} {
            set direction faster
        } else {
            continue
        }

        # one step at a time, the cell that moves the short side most for
        # what the other side gives
        while {($direction eq "slower" && $hold < $hold_aim) || ($direction eq "faster" && $setup < $setup_aim)} {
            set best ""
            set best_ratio 0.0
            dict for {inst cell} $cells {
                lassign $cell master slow_delay fast_delay
                lassign [flavour_of $master] stem flavour
                set step [flavour_step $flavour $direction]
                if {$step eq ""} {
                    continue
                }
                lassign $step next slow_factor fast_factor
                set setup_change [expr {$slow_delay * (1.0 - $slow_factor)}]
                set hold_change [expr {$fast_delay * ($fast_factor - 1.0)}]
                set new_setup [expr {$setup + $setup_change}]
                set new_hold [expr {$hold + $hold_change}]
                if {($direction eq "slower" && $new_setup < $setup_aim) || ($direction eq "faster" && $new_hold < $hold_aim)} {
                    continue
                }
                set ratio [expr {$direction eq "slower" ? $hold_change / max(-$setup_change, 0.01) : $setup_change / max(-$hold_change, 0.01)}]
                if {$ratio > $best_ratio} {
                    set best_ratio $ratio
                    set best [list $inst $stem$next [expr {$slow_delay * $slow_factor}] [expr {$fast_delay * $fast_factor}] $new_setup $new_hold]
                }
            }
            if {$best eq ""} {
                break
            }
            lassign $best inst master slow_delay fast_delay setup hold
            dict set cells $inst [list $master $slow_delay $fast_delay]
            [$block findInst [string map {\\ {}} $inst]] swapMaster [$db findMaster $master]
            incr swaps
        }
    }
    return $swaps
}

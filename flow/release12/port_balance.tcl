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
        lassign $line line_class end slack cells by_mode
        if {$line_class eq $class} {
            dict set ends $end [list $slack $cells $by_mode]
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
        # Deficits first. With both aims met, the margins are evened so that
        # the setup margin is about twice the hold margin, since a step
        # trades about three picoseconds of setup for one of hold.
        if {$hold < $hold_aim && $setup > $setup_aim} {
            set direction slower
        } elseif {$setup < $setup_aim && $hold > $hold_aim} {
            set direction faster
        } elseif {$setup >= $setup_aim && $hold >= $hold_aim} {
            if {$setup - $setup_aim < 2.0 * ($hold - $hold_aim) - 3.0} {
                set direction faster
            } elseif {$hold - $hold_aim < ($setup - $setup_aim) / 2.0 - 1.5} {
                set direction slower
            } else {
                continue
            }
        } else {
            continue
        }

        while {1} {
            set setup_margin [expr {$setup - $setup_aim}]
            set hold_margin [expr {$hold - $hold_aim}]
            if {$direction eq "slower" && $hold_margin >= 0 && $hold_margin >= $setup_margin / 2.0 - 1.5} {
                break
            }
            if {$direction eq "faster" && $setup_margin >= 0 && $setup_margin >= 2.0 * $hold_margin - 3.0} {
                break
            }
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
                # a step that evens the margins may not overshoot by more than itself
                if {$direction eq "faster" && $setup_margin >= 0 && $new_setup - $setup_aim > 2.0 * ($new_hold - $hold_aim) + 3.0} {
                    continue
                }
                if {$direction eq "slower" && $hold_margin >= 0 && $new_hold - $hold_aim > ($new_setup - $setup_aim) / 2.0 + 1.5} {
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
            set cell [$block findInst [string map {\\ {}} $inst]]
            set kept [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            $cell swapMaster [$db findMaster $master]
            $cell setDoNotTouch $kept
            incr swaps
        }
    }
    return $swaps
}

# The slack that this session reads on the same ends, and the uncertainty at
# their registers that brings it to what the sessions of one corner read:
# the worst of each mode, its median over the ends.
proc calibrate_ports {slow_file fast_file class} {
    set slow_ends [read_port_ends $slow_file $class]
    set fast_ends [read_port_ends $fast_file $class]
    set lines {}
    foreach {ends side corner} [list $slow_ends max slow $fast_ends min fast] {
        set gaps [dict create]
        set pins [dict create]
        dict for {end entry} $ends {
            if {![string match */D $end]} {
                continue
            }
            foreach {mode single} [lindex $entry 2] {
                set paths [find_timing_paths -path_delay $side -scenes [sta::find_scene ${mode}_$corner] -to [get_pins $end]]
                if {![llength $paths]} {
                    continue
                }
                dict lappend gaps $mode [expr {[get_property [lindex $paths 0] slack] - $single}]
                dict lappend pins $mode [string range $end 0 end-2]/CLK
            }
        }
        dict for {mode values} $gaps {
            set sorted [lsort -real $values]
            set median [lindex $sorted [expr {[llength $sorted] / 2}]]
            set uncertainty [dict get $::port_clock_uncertainty_ps $mode [dict get {max setup min hold} $side]]
            set calibrated [expr {max(0.0, $uncertainty + $median)}]
            puts [format "ports: %s %s, this session reads %+.1f ps against one corner (%.1f to %.1f), uncertainty %.1f ps at %d registers" \
                $mode [dict get {max setup min hold} $side] $median [lindex $sorted 0] [lindex $sorted end] $calibrated [llength $values]]
            dict lappend lines $mode "set_clock_uncertainty -[dict get {max setup min hold} $side] $calibrated \[get_pins {[dict get $pins $mode]}\]"
        }
    }
    return $lines
}

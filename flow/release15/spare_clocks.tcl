# After the tree is built, spare registers may leave their ties for the
# nearest free-running clk leaf: a net that a tree buffer below no clock
# gate drives, whose loads are register clock pins alone, none of them a
# port register's. The tree is built without the spares, so they add no
# leaf and no level to it. Distances run between cell centres, to the
# leaf's driver, as the spare check measures them.
proc tree_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ne $::clock_root_cell && $master ni $::clock_buffer_cells} {
        return NULL
    }
    return $inst
}

# a register whose data input or output reaches a port, through one buffer
# at most
proc port_register {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![string match BUF* [[$cell getMaster] getName]]} {
                continue
            }
            foreach pin [$cell getITerms] {
                set far [$pin getNet]
                if {$far ne "NULL" && [$far getSigType] eq "SIGNAL" && [llength [$far getBTerms]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc free_running {net} {
    while {1} {
        set driver [tree_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq $::main_clock}]
        }
    }
}

proc free_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [tree_driver $net] eq "NULL"} {
            continue
        }
        set registers 0
        set other 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![regexp $::clock_gate_pattern [$master getName]] && ![port_register $inst]} {
                incr registers
            } else {
                incr other
            }
        }
        if {$registers && !$other && [free_running $net]} {
            set box [[tree_driver $net] getBBox]
            lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $leaves
}

# The spare registers of each cluster that the spare check finds with no
# free-running leaf within its distance rule join the leaf nearest to each,
# so that a fix there finds its register clocked already. The check reads a
# DEF of the tree as built. The other clusters keep their registers tied and
# draw no clock power.
proc join_spare_clocks {pattern pin def check} {
    set block [ord::get_db_block]
    set leaves [free_leaves]
    if {![llength $leaves]} {
        error "spare clocks: no free-running $::main_clock leaf"
    }
    write_def $def
    catch {exec {*}$check $def} report
    file delete $def
    set far [regexp -all -inline {FAIL spares: cluster ([0-9]+) lies} $report]
    set far [lmap {- number} $far {format spare_c%s $number}]
    if {[regexp {Traceback|usage:} $report]} {
        error "spare clocks: the spare check did not run: $report"
    }

    set joined 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![regexp {^(spare_c[0-9]+)_} [$inst getName] - cluster]
                || $cluster ni $far} {
            continue
        }
        set box [$inst getBBox]
        set best [nearest_leaf $leaves [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

        # a dont_touch cell or net takes no new connection
        set cell [get_cells [$inst getName]]
        set iterm [$inst findITerm $pin]
        set tie [get_nets [[$iterm getNet] getName]]
        unset_dont_touch $cell
        unset_dont_touch $tie
        $iterm disconnect
        $iterm connect [lindex $best 0]
        set_dont_touch $cell
        set_dont_touch $tie
        incr joined
    }
    puts "spare clocks: [llength $leaves] free-running leaves, clusters without one in reach: [join $far {, }];\
        $joined registers joined"
}

proc nearest_leaf {leaves x y} {
    set best ""
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    return $best
}

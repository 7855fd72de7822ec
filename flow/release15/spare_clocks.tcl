# After the tree is built, spare registers may leave their ties for a
# free-running clk leaf: a net that a tree buffer below no clock gate
# drives, whose loads are register clock pins alone, none of them a port
# register's, as the spare check finds them. The tree is built without the
# spares, so they add no leaf and no level to it.

# The spare registers of each cluster that the spare check finds with no
# free-running leaf within its distance rule join a leaf that the check
# counts as free-running, the one with a sink nearest to each register, so
# that the new wire stays short and the leaf's edge and arrival hold. The
# check reads a DEF of the tree as built. The other clusters keep their
# registers tied and draw no clock power.
proc join_spare_clocks {pattern pin def check} {
    set block [ord::get_db_block]
    write_def $def
    catch {exec {*}$check --print-leaves $def} report
    file delete $def
    if {[regexp {Traceback|usage:} $report]} {
        error "spare clocks: the spare check did not run: $report"
    }
    set far [lmap {- number} [regexp -all -inline {FAIL spares: cluster ([0-9]+) lies} $report] {format spare_c%s $number}]
    set leaves {}
    foreach {- name} [regexp -all -line -inline {^free-running leaf (\S+)$} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "spare clocks: the check's leaf $name is not in the database"
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend sinks [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        lappend leaves $net $sinks
    }
    if {![llength $leaves]} {
        error "spare clocks: the spare check names no free-running $::main_clock leaf"
    }

    set joined 0
    set farthest 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![regexp {^(spare_c[0-9]+)_} [$inst getName] - cluster]
                || $cluster ni $far} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach {net sinks} $leaves {
            foreach {sx sy} $sinks {
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $net $distance]
                }
            }
        }
        set farthest [expr {max($farthest, [lindex $best 1])}]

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
    puts [format "spare clocks: %d free-running leaves by the check, clusters without one in reach: %s; %d registers\
        joined, the farthest %.1f um from a sink of its leaf" [expr {[llength $leaves] / 2}] [join $far {, }] $joined \
        [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
}

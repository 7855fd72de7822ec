# After the tree is built, the spare registers of a cluster that has no
# free-running clk leaf within the spare check's distance rule get a leaf of
# their own: a clock buffer placed among them, fed by the last buffered net
# of the tree nearest to them, the net that drives the clock gates and
# registers there. Their clock then arrives about as the gated registers'
# beside them, on a short wire. Joining them to the nearest free-running
# leaf instead took wires of up to 80 um, which left 116 clock pins over
# the slew limit on trial G. The tree is built without the spares, so they
# add no leaf and no level to it. The other clusters keep their registers
# tied and draw no clock power.

# the nets of the main clock's tree below its port through tree buffers
proc tree_nets {clock} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        error "spare clocks: no port $clock"
    }
    set nets {}
    set pending [list [$port getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The spare check reads a DEF of the tree as built and names the clusters
# out of reach of a free-running leaf.
proc join_spare_clocks {pattern pin def check} {
    set block [ord::get_db_block]
    write_def $def
    catch {exec {*}$check --print-leaves $def} report
    file delete $def
    if {[regexp {Traceback|usage:} $report]} {
        error "spare clocks: the spare check did not run: $report"
    }
    if {![regexp {free-running leaf } $report]} {
        error "spare clocks: the spare check names no free-running $::main_clock leaf: $report"
    }
    set far [lmap {- number} [regexp -all -inline {FAIL spares: cluster ([0-9]+) lies} $report] {format spare_c%s $number}]

    # the last buffered nets: driven by a tree buffer, with no tree buffer
    # among their loads
    set sources {}
    foreach net [tree_nets $::main_clock] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            continue
        }
        set sinks {}
        set last 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_tree_buffer [$iterm getInst]]} {
                set last 0
                break
            }
            lappend sinks {*}[centre [$iterm getInst]]
        }
        if {$last && [llength $sinks]} {
            lappend sources $net $sinks
        }
    }
    if {![llength $sources]} {
        error "spare clocks: the tree of $::main_clock has no last buffered net"
    }

    set registers [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [regexp {^(spare_c[0-9]+)_} [$inst getName] - cluster]
                && $cluster in $far} {
            dict lappend registers $cluster $inst
        }
    }
    set master [[ord::get_db] findMaster [lindex $::clock_buffer_cells 0]]
    set units [$block getDbUnitsPerMicron]
    set farthest 0
    set joined 0
    dict for {cluster members} $registers {
        set x 0
        set y 0
        foreach inst $members {
            lassign [centre $inst] cx cy
            incr x $cx
            incr y $cy
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set best ""
        foreach {net sinks} $sources {
            foreach {sx sy} $sinks {
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $net $distance]
                }
            }
        }
        set farthest [expr {max($farthest, [lindex $best 1])}]

        set buffer [odb::dbInst_create $block $master clkbuf_${cluster}]
        set leaf [odb::dbNet_create $block clknet_${cluster}]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect [lindex $best 0]
        [$buffer findITerm Y] connect $leaf
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED

        # a dont_touch cell or net takes no new connection
        foreach inst $members {
            set cell [get_cells [$inst getName]]
            set iterm [$inst findITerm $pin]
            set tie [get_nets [[$iterm getNet] getName]]
            unset_dont_touch $cell
            unset_dont_touch $tie
            $iterm disconnect
            $iterm connect $leaf
            set_dont_touch $cell
            set_dont_touch $tie
            incr joined
        }
        set_dont_touch [get_cells clkbuf_${cluster}]
        set_dont_touch [get_nets clknet_${cluster}]
    }
    puts [format "spare clocks: clusters without a free-running leaf in reach: %s; %d leaves added, %d registers\
        joined, the farthest leaf buffer %.1f um from a sink of the net that feeds it" \
        [expr {[llength $far] ? [join $far {, }] : "none"}] [dict size $registers] $joined \
        [expr {$farthest / double($units)}]]
}

# Scan flops that are neighbours in a chain but hang on different branches
# of the clock tree see the derates of both branches in shift mode, and
# most of those hold paths took a buffer. Once the tree stands, the inside
# of each chain's main-clock segment is put in order of the nets at the
# flops' clock pins, each net's flops in their placed order. The ends of
# every chain and segment stay, so the chain document still holds.

proc chain_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

# the cell that a chain net feeds next, through any buffers, or "" at the
# scan output
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup* [$inst getName]])} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match port_buffer* [$inst getName]]} {
            set next [chain_next [chain_output $inst]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

# the chain's cells in order, a synchronizer's two stages as one unit
proc chain_units {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm [format $::scan_in_port $chain]] getNet]
    foreach iterm [$net getITerms] {
        if {[string match port_buffer* [[$iterm getInst] getName]]} {
            set net [chain_output [$iterm getInst]]
        }
    }
    set units {}
    while {[set inst [chain_next $net]] ne ""} {
        set name [$inst getName]
        if {[llength $units] && [regsub $::sync_first_stage [lindex $units end end] $::sync_second_stage partner] && $partner eq $name} {
            lset units end [concat [lindex $units end] $name]
        } else {
            lappend units [list $name]
        }
        set net [chain_output $inst]
    }
    return $units
}

proc clock_net_of {inst} {
    return [[$inst findITerm $::scan_clock_pin] getNet]
}

set block [ord::get_db_block]
set main_flops [dict create]
foreach cell [all_registers -rise_clock [get_clocks $main_clock] -cells] {
    dict set main_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set moved 0
set groups_before 0
set groups_after 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set units [chain_units $chain]
    set before($chain) [concat {*}$units]

    # segments of main-clock units between lockups and other clocks
    set segments {}
    set segment {}
    foreach unit $units {
        if {[dict exists $main_flops [lindex $unit 0]]} {
            lappend segment $unit
        } else {
            if {[llength $segment]} {
                lappend segments $segment
            }
            set segment {}
        }
    }
    if {[llength $segment]} {
        lappend segments $segment
    }

    foreach segment $segments {
        if {[llength $segment] < 4} {
            continue
        }
        set inside [lrange $segment 1 end-1]
        set index 0
        set keys {}
        foreach unit $inside {
            set clock_net [[clock_net_of [$block findInst [lindex $unit 0]]] getName]
            dict lappend members $clock_net $index
            lappend keys [list $clock_net $index $unit]
            incr index
        }
        set ranks [dict create]
        foreach {clock_net indexes} $members {
            dict set ranks $clock_net [expr {double([tcl::mathop::+ {*}$indexes]) / [llength $indexes]}]
        }
        unset members
        set ordered {}
        foreach entry $keys {
            lassign $entry clock_net index unit
            lappend ordered [list [dict get $ranks $clock_net] $index $unit $clock_net]
        }
        set ordered [lsort -real -index 0 [lsort -index 3 [lsort -integer -index 1 $ordered]]]

        set previous ""
        foreach entry $keys {
            if {[lindex $entry 0] ne $previous} {
                incr groups_before
            }
            set previous [lindex $entry 0]
        }
        set previous ""
        foreach entry $ordered {
            if {[lindex $entry 3] ne $previous} {
                incr groups_after
            }
            set previous [lindex $entry 3]
        }

        # scan inputs joined again in the new order
        set net [chain_output [$block findInst [lindex $segment 0 end]]]
        foreach unit [concat [lmap entry $ordered {lindex $entry 2}] [list [lindex $segment end]]] {
            set scan_input [[$block findInst [lindex $unit 0]] findITerm SI]
            if {[$scan_input getNet] ne $net} {
                $scan_input disconnect
                $scan_input connect $net
                incr moved
            }
            set net [chain_output [$block findInst [lindex $unit end]]]
        }
    }
}
# buffers and inverters that fed only a scan input that has moved
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match port_buffer* [$inst getName]]} {
            set net [chain_output $inst]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set found 1
            }
        }
    }
}

# every chain keeps its cells and its ends
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set after [concat {*}[chain_units $chain]]
    if {[lsort $after] ne [lsort $before($chain)] || [lindex $after 0] ne [lindex $before($chain) 0]
        || [lindex $after end] ne [lindex $before($chain) end]} {
        error "scan order: chain $chain changed its cells or ends"
    }
}

puts "scan order: $removed buffers left without a load removed; $moved scan inputs joined anew; clock-net runs inside the segments $groups_before before, $groups_after after"

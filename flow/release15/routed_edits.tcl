# Edits of a routed database: cells that stand are locked while new,
# resized and moved cells are legalized, and the nets at every changed cell,
# or named by the caller, lose their wires and are routed again.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

proc route_edits {before extra_nets drc_file} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq
                [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq
                [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach name $extra_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    set rerouted 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1
    return $rerouted
}

# the worst hold slack of each scene at the fast corner, and of setup at the
# slow one, in ps
proc stage_slacks {} {
    set figures {}
    foreach scene [sta::scenes] {
        lappend figures [$scene name] [format "%.1f/%.1f" [worst_slack $scene max] [worst_slack $scene min]]
    }
    return $figures
}

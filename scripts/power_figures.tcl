# Power of a layout at the workload, by instance, and the clock trees cell by
# cell, for scripts/power_figures.py. Reads the typical corner's libraries, a
# database, its extracted wires (POWER_SPEF) or else the placement estimate,
# and the activity of a gate-level workload run (POWER_SAIF, POWER_SCOPE).
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set wires "extracted ($::env(POWER_SPEF))"
} else {
    source $::env(RC_FILE)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "placement estimate"
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set out_dir $::env(POWER_OUT)
file mkdir $out_dir
set block [ord::get_db_block]

set figures [open $out_dir/figures.txt w]
puts $figures "database $::env(POWER_DB)"
puts $figures "wires $wires"
puts $figures "activity $::env(POWER_SAIF)"
with_output_to_variable text {report_activity_annotation}
foreach line [split $text \n] {
    puts $figures "annotation $line"
}
with_output_to_variable text {report_power -format json -digits 6}
puts $figures "groups [string map {\n { }} $text]"
close $figures

# each instance's power in watts (JSON), and its cell
set cells [get_cells *]
with_output_to_variable text {report_power -instances $cells -format json -digits 9}
set file [open $out_dir/instances.json w]
puts $file $text
close $file
set table [open $out_dir/cells.tsv w]
foreach inst $cells {
    puts $table "[get_full_name $inst]\t[get_property $inst ref_name]"
}
close $table

# The clock trees from each clock port down to the registers: every cell
# that drives a clock net, with its level under the port, and its sinks.
set tree [open $out_dir/clock_tree.tsv w]
puts $tree "clock\tlevel\tinstance\tcell\tfanout\tregisters"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        continue
    }
    set nets [list [list [$port getNet] 0]]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                    continue
                }
                set fanout 0
                set registers 0
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal]} {
                            incr fanout
                            if {[[[$load getInst] getMaster] isSequential]} {
                                incr registers
                            }
                        }
                    }
                    lappend next [list [$output getNet] [expr {$level + 1}]]
                }
                puts $tree [join [list $name [expr {$level + 1}] [$inst getName] [$master getName] $fanout $registers] \t]
            }
        }
        set nets $next
    }
}
close $tree
# routed wire length by net class: clock, scan (a net that reaches a scan
# input) and other signals; none before routing
set lengths [dict create clock 0 scan 0 signal 0]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set class signal
    if {[$net getSigType] eq "CLOCK"} {
        set class clock
    } else {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set class scan
                break
            }
        }
    }
    dict incr lengths $class [$wire getLength]
}
set file [open $out_dir/wires.txt w]
set dbu [$block getDbUnitsPerMicron]
puts $file "routed_nets $routed"
dict for {class length} $lengths {
    puts $file [format "wire_%s_um %.1f" $class [expr {double($length) / $dbu}]]
}
close $file
puts "power figures written to $out_dir"

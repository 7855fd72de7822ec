# The spare plan on the stitched placement, before the clock tree. Each
# spare takes the free sites that the plan found for it, and every input is
# tied as the plan says; the clock tree stage moves the spare registers'
# clock pins onto the tree.
set stage_input $::env(LAYOUT_DIR)/4_1_stitch.odb
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source_hook spares

set block [ord::get_db_block]
set clock_net [[$block findBTerm $main_clock] getNet]

set spares {}
set tie_nets {}
set clocked 0
set edits [open $::env(SPARE_EDITS)]
while {[gets $edits line] >= 0} {
    set fields [split $line]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master x y orient
            if {[$block findInst $name] ne "NULL"} {
                error "spares: $name is in the placement already"
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend spares $inst
        }
        tie {
            lassign $fields - name net_name
            set tie [$block findInst $name]
            set net [odb::dbNet_create $block $net_name]
            foreach mterm [[$tie getMaster] getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL"} {
                    [$tie findITerm [$mterm getName]] connect $net
                }
            }
            foreach load [lrange $fields 3 end] {
                lassign [split $load /] cell pin
                [[$block findInst $cell] findITerm $pin] connect $net
            }
            lappend tie_nets $net
        }
        clock {
            lassign $fields - name pin
            [[$block findInst $name] findITerm $pin] connect $clock_net
            incr clocked
        }
        default {
            error "spares: cannot read \"$line\""
        }
    }
}
close $edits
puts "spares: [llength $spares] cells, [llength $tie_nets] tie nets, $clocked clock pins on $main_clock"

# no repair may size, buffer or remove a spare
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

global_connect
check_placement
write_db $layout_dir/4_1_spares.odb

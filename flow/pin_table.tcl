# Restores the signal pins of a table from scripts/pin_table.py: each pin
# takes the layer and rectangle of the table in place of its own. A pin of
# the block that the table lacks, or one of the table that the block lacks,
# stops the stage.
proc restore_pins {table} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set file [open $table]
    set restored 0
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 7} {
            error "pin table $table: a line of [llength $line] fields: $line"
        }
        lassign $line name layer_name x1 y1 x2 y2 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin table $table: the block has no pin $name"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pin table $table: no layer $layer_name"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus $status
        set seen($name) 1
        incr restored
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![info exists seen([$bterm getName])]} {
            error "pin table $table: it has no row for pin [$bterm getName]"
        }
    }
    puts "pins: $restored restored from $table"
}

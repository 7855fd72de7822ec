# Release 1.2's last repair on the routed layout (power plan: downsizing off
# the critical paths after routing). Setup, hold, slew and load are repaired
# as in release 1.0's stage (flow/eco.tcl), which this script replaces for
# 1.2 alone, and cells with slack to spare are then sized down. New, resized and moved cells are legalized around the cells that
# stand, and only their nets are routed again.
set ::clock_tree_built 1
set stage_input $::env(LAYOUT_DIR)/5_2_route.odb
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/scenes.tcl

foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
set_propagated_clock [all_clocks]
source_hook eco

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the routed wires
extract_layout
write_spef $layout_dir/5_3_eco_before.spef
read_spef $layout_dir/5_3_eco_before.spef
report_stage $layout_dir/5_3_eco_before.rpt

# The port budgets count from the mean clock arrival. This session, with both
# corners, reads it from one reference register for both, where sign-off
# reads it a corner a session; on the event bus the two parted by up to
# 14 ps in trials. Sessions of one corner give each balanced port's slack,
# and the uncertainty at those ports' registers is set here so that this
# session reads the same before it repairs them.
source $flow_dir/release12/port_balance.tcl
# The two corners' sessions run side by side: each reads the saved database
# and the extraction and writes only its own files, and a session that fails
# stops the stage.
proc check_ports {base spef} {
    write_db $base.odb
    set sessions {}
    foreach corner {slow fast} {
        set ::env(PORT_CHECK_CORNER) $corner
        set ::env(PORT_CHECK_DB) $base.odb
        set ::env(PORT_CHECK_SPEF) $spef
        set ::env(PORT_CHECK_OUT) ${base}_$corner.txt
        lappend sessions $corner [open "|$::env(LAYOUT_SESSION) -log ${base}_$corner.log \
            $::flow_dir/release12/port_check.tcl 2>@1" r]
    }
    set failed {}
    foreach {corner session} $sessions {
        puts -nonewline [read $session]
        if {[catch {close $session} message]} {
            lappend failed "$corner: $message"
        }
    }
    if {[llength $failed]} {
        error "ports: a corner's session failed: [join $failed {; }]"
    }
    file delete $base.odb
    puts "ports: [join [split [exec cat ${base}_slow.txt ${base}_fast.txt] \n] {, }]"
}

set base $layout_dir/5_3_ports_0
check_ports $base $layout_dir/5_3_eco_before.spef
set calibration [file join $layout_dir port_calibration.sdc]
foreach class $port_balance_classes {
    foreach {mode lines} [calibrate_ports ${base}_slow.txt.ends ${base}_fast.txt.ends $class] {
        set file [open $calibration w]
        puts $file [join $lines \n]
        close $file
        read_sdc -mode $mode $calibration
    }
    calibrate_ports ${base}_slow.txt.ends ${base}_fast.txt.ends $class
}

# A first balance, so that the event bus keeps neither repair nor power
# recovery from the rest of the block; the swaps keep every wire.
foreach class $port_balance_classes {
    set swaps [balance_ports ${base}_slow.txt.ends ${base}_fast.txt.ends $class \
        [expr {$port_check_setup_ps + $port_balance_guard_ps}] [expr {$port_check_hold_ps + $port_balance_guard_ps}]]
    puts "ports: before the repairs, $swaps threshold voltage swaps"
}

set standing {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing [$inst getName]
    }
}

global_route -start_incremental

# the misses that remain, repaired as in release 1.0's stage
set misses {}
foreach scene [sta::scenes] {
    foreach side {max min} margin [list $eco_setup_margin $eco_hold_margin] {
        set slack [worst_slack $scene $side]
        if {$slack < $margin} {
            lappend misses [format "%s %s %.1f ps" [$scene name] [dict get {max setup min hold} $side] $slack]
        }
    }
}
set violators [electrical_violators]
if {$violators ne ""} {
    lappend misses "[regexp -all {VIOLATED} $violators] slew or load violators"
}
if {[llength $misses]} {
    puts "eco: [join $misses {, }]"
    repair_design_all_nets
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin
}

# Then cells with slack beyond the setup margin are sized down or take a
# higher threshold voltage; the clock trees stay as they are. The repair
# gives nothing away while a path misses the margin. Hold is repaired again
# after it.
source_hook power_recovery
repair_timing -recover_power $power_recovery_share -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# Cells that repair removed are gone from the block, so each is found again
# by its name.
set locked {}
foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets at new, resized or moved cells lose their wires and are routed again.
set changed 0
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "eco: $changed cells new, resized or moved, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $layout_dir/5_3_eco_drc.rpt -verbose 1

# The balanced ports a corner a session on the routed wires, then threshold
# voltage swaps on their paths, twice.
for {set round 1} {$round <= 2} {incr round} {
    set base $layout_dir/5_3_ports_$round
    extract_layout
    write_spef $base.spef
    check_ports $base $base.spef
    set swaps 0
    foreach class $port_balance_classes {
        incr swaps [balance_ports ${base}_slow.txt.ends ${base}_fast.txt.ends $class \
            [expr {$port_check_setup_ps + $port_balance_guard_ps}] [expr {$port_check_hold_ps + $port_balance_guard_ps}]]
    }
    puts "ports: round $round, $swaps threshold voltage swaps"
}

write_db $layout_dir/5_3_eco.odb

extract_layout
write_spef $layout_dir/5_3_eco.spef
read_spef $layout_dir/5_3_eco.spef
report_stage $layout_dir/5_3_eco.rpt

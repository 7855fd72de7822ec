# The balanced ports a corner a session, as the routed repair of release
# 1.2 reads them (flow/release12/eco.tcl): a stage after it reads the same
# calibration before it repairs, and balances the event bus again after it.
source $flow_dir/release12/port_balance.tcl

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

# A reserve raises the hold uncertainty at the balanced ports' registers, so
# that a hold repair leaves them that much above its aim.
proc calibrate_session {base spef {reserve 0.0}} {
    check_ports $base $spef
    set calibration ${base}_calibration.sdc
    foreach class $::port_balance_classes {
        foreach {mode lines} [calibrate_ports ${base}_slow.txt.ends ${base}_fast.txt.ends $class] {
            set raised {}
            foreach line $lines {
                if {[regexp {^set_clock_uncertainty -hold ([0-9.eE+-]+) (.*)$} $line - value pins]} {
                    set line "set_clock_uncertainty -hold [expr {$value + $reserve}] $pins"
                }
                lappend raised $line
            }
            set file [open $calibration w]
            puts $file [join $raised \n]
            close $file
            read_sdc -mode $mode $calibration
        }
    }
}

proc balance_session {base spef} {
    check_ports $base $spef
    set swaps 0
    foreach class $::port_balance_classes {
        incr swaps [balance_ports ${base}_slow.txt.ends ${base}_fast.txt.ends $class \
            [expr {$::port_check_setup_ps + $::port_balance_guard_ps}] [expr {$::port_check_hold_ps + $::port_balance_guard_ps}]]
    }
    return $swaps
}

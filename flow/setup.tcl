set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

# A later release's layout reads its own settings after these, and its own
# hooks after the stock ones (FLOW_SETTINGS, FLOW_HOOKS).
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach file $::env(FLOW_SETTINGS) {
        source $file
    }
}
if {[info exists ::env(MODE_SDC)]} {
    set sdc_file $::env(MODE_SDC)
}

# Commands that only the installed router knows stay in tools/, one hook per
# stage. The flow runs without them.
proc source_hook {name} {
    set hooks [list [file join tools layout_$name.tcl]]
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        lappend hooks [file join $::env(FLOW_HOOKS) layout_$name.tcl]
    }
    foreach hook $hooks {
        if {[file exists $hook]} {
            uplevel #0 [list source $hook]
        }
    }
}

# Hold repair alone may use the delay cells.
proc repair_hold {margin} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::delay_cells
}

# Every mode holds scan_en and test_mode by case analysis, which hides the
# slew and load of their nets from electrical repair, while sign-off limits
# both at every pin whatever the mode. Electrical repair therefore runs with
# the two free in the functional mode ("" for a stage that reads that mode's
# constraints alone), and holds them at 0 again afterwards, as the functional
# constraints do.
proc write_test_controls {file command} {
    set out [open $file w]
    puts $out "$command \[get_ports {scan_en test_mode}\]"
    close $out
}

proc read_mode_sdc {mode file} {
    if {$mode eq ""} {
        read_sdc $file
    } else {
        read_sdc -mode $mode $file
    }
}

proc repair_design_all_nets {{mode func}} {
    set free [file join $::layout_dir test_controls_free.sdc]
    set held [file join $::layout_dir test_controls_held.sdc]
    write_test_controls $free unset_case_analysis
    write_test_controls $held "set_case_analysis 0"
    read_mode_sdc $mode $free
    repair_design
    read_mode_sdc $mode $held
}

# slew and load violators with the test controls free, as sign-off counts
# them; the report's text, empty without a violator
proc electrical_violators {{mode func}} {
    set free [file join $::layout_dir test_controls_free.sdc]
    set held [file join $::layout_dir test_controls_held.sdc]
    write_test_controls $free unset_case_analysis
    write_test_controls $held "set_case_analysis 0"
    read_mode_sdc $mode $free
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    read_mode_sdc $mode $held
    return [string trim $text]
}

# extraction of the routed wires, vias with their resistance
proc extract_layout {} {
    foreach {layer ohms} $::via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules
}

# queries that several stages need
proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc scan_candidates {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regsub $::scan_flop_pattern $master $::scan_twin_name twin]} {
            lappend candidates $inst $twin
        }
    }
    return $candidates
}

# libraries
foreach lib $liberty_files {
    read_liberty $lib
}

# design
if {[info exists stage_input]} {
    read_db $stage_input
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $design
}

read_sdc $sdc_file
set_dont_use $dont_use
source_hook setup

# parasitics
source $rc_file
set_wire_rc -clock -layer M5
foreach {layer resistance} $power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

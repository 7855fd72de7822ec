set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
if {[info exists ::env(MODE_SDC)]} {
    set sdc_file $::env(MODE_SDC)
}

# Commands that only the installed router knows stay in tools/, one hook per
# stage. The flow runs without them.
proc source_hook {name} {
    set hook [file join tools layout_$name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# Hold repair alone may use the delay cells.
proc repair_hold {margin} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::delay_cells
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

source [file join [file dirname [file normalize [info script]]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set corner_libraries [dict create slow $liberty_files fast $fast_liberty_files]

# With a second corner loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the chip, so each corner has a session of its own.
foreach lib [dict get $corner_libraries $corner] {
    read_liberty $lib
}
read_db $layout_dir/6_final.odb

# parasitics, vias with their resistance as in the flow's final extraction
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# timing model
set ::clock_tree_built 1
read_sdc $handoff_dir/model_sdc/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib

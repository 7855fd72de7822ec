# The free sites of the stitched placement, as fillers in a DEF of its own,
# for the spare plan. The database is not written.
set stage_input $::env(LAYOUT_DIR)/4_1_stitch.odb
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]

filler_placement $fill_cells
write_def $::env(SPARE_SITES)

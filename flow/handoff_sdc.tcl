source [file join [file dirname [file normalize [info script]]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

foreach lib [concat $liberty_files $fast_liberty_files] {
    if {![info exists read_already($lib)]} {
        read_liberty $lib
        set read_already($lib) 1
    }
}
read_db $layout_dir/6_final.odb
read_spef $handoff_dir/${design}_slow.spef

# The port delays name the register nearest the mean clock arrival over both
# corners, so both stand before the constraints are read.
define_scene slow -liberty $liberty_files
define_scene fast -liberty $fast_liberty_files
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/${design}_$mode.sdc

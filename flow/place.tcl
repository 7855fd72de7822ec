set stage_input $::env(LAYOUT_DIR)/3_1_scan.odb
source [file join [file dirname [info script]] setup.tcl]
source_hook place

# global placement
global_placement -timing_driven -density $place_density

# Pins are placed again beside their registers, each interface within the
# stretch of edge that the floorplan gave it, unless a table holds them.
if {$pin_table eq ""} {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -corner_avoidance $pin_corner_keepout
    global_placement -incremental -timing_driven -density $place_density
}

# electrical and setup repair
estimate_parasitics -placement
repair_design_all_nets ""
repair_timing -setup

# legal placement
detailed_placement
improve_placement
check_placement

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def

# reports
estimate_parasitics -placement
set reports $layout_dir/3_place.rpt
report_design_area > $reports
report_wns >> $reports
report_tns >> $reports
report_worst_slack -min >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_checks -path_delay max -group_path_count 20 -format end >> $reports
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {slew capacitance fanout} >> $reports

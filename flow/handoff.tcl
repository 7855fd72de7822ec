source [file join [file dirname [file normalize [info script]]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)

read_db $layout_dir/6_final.odb

# Taps stay in the netlist with supplies, since they tie the wells, while
# fill cells hold no device and no subcircuit of the kit.
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design}_lvs.v

# Every layer that the block uses is closed over the whole outline, as in the
# platform's memory views, so that no chip wire runs through gaps between the
# block's own wires.
write_abstract_lef -bloat_occupied_layers $handoff_dir/${design}_raw.lef

# Release 1.5's hold repair: ends that meet the aim get no padding, so each
# stage buffers only what misses its aim (specification, section Release
# 1.5, Hold aims).
proc repair_hold {margin} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $::delay_cells
}

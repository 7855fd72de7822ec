set stage_input $::env(LAYOUT_DIR)/4_1_spares.odb
source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/scenes.tcl

# The test modes are repaired here too, since their port budgets can bind
# where those of the functional mode do not.
foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
}
source_hook cts

set block [ord::get_db_block]
estimate_parasitics -placement

# The macro clock pins stay on the tree while it is built. Behind their
# gates the tree builder balances them with the registers, whereas pins
# taken off and joined again after the tree were left unbuffered, 350 ps
# late with a 560 ps slew.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells {*}$cts_options {*}$tree_options

# A clock port must not drive registers directly, which a clock of ten
# registers or fewer may do after the tree builder.
foreach clock [all_clocks] {
    set port [$block findBTerm [get_name $clock]]
    if {$port eq "NULL"} {
        continue
    }
    set registers 0
    foreach iterm [[$port getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![regexp $clock_gate_pattern [$master getName]]} {
            incr registers
        }
    }
    if {$registers > 1} {
        insert_buffer -buffer_cell $clock_root_cell -net [get_nets -of_objects [get_ports [get_name $clock]]] \
            -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
    }
}

source $flow_dir/release15/macro_clock.tcl

# a leaf of their own for the spare registers of clusters far from a
# free-running leaf
source $flow_dir/release15/spare_clocks.tcl
join_spare_clocks spare_c*_sdfh_* CLK $layout_dir/4_2_cts_spares.def $::env(SPARE_LEAF_CHECK)

# macros ahead of the registers at their inputs
set macro_clock_gates [macro_gates]
set macro_clock_moves [advance_macro_clocks $macro_clock_gates $macro_clock_lead $macro_clock_most_lead \
    $macro_clock_most_levels]

source $flow_dir/scan_order.tcl

# In shift mode one tester source drives every clock pin, and the crossings
# between the clocks are timed like other paths. Buffers at the roots of the
# smaller trees bring them to the main tree's mean arrival at the fast
# corner, which spares the hold buffers that those crossings would take.
set ::clock_tree_built 1
set balance_scene [lindex $timing_modes 0]_fast
estimate_parasitics -placement
set target [mean_clock_arrival $main_clock $balance_scene]
foreach clock $balanced_clocks {
    set arrival [mean_clock_arrival $clock $balance_scene]
    while {$arrival < $target - $tree_balance_tolerance} {
        set delay [insert_buffer -buffer_cell $tree_delay_cell -net [get_nets -of_objects [get_ports $clock]] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay]
        set_dont_touch $delay
        estimate_parasitics -placement
        set arrival [mean_clock_arrival $clock $balance_scene]
    }
    puts [format "%s: mean arrival %.1f ps at %s, %s %.1f ps" $clock $arrival $balance_scene $main_clock $target]
}

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
reread_constraints
foreach mode $check_modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin
if {[settle_macro_clocks $macro_clock_gates macro_clock_moves $macro_clock_setup_floor]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
}
if {[info procs after_setup_repair] ne ""} {
    after_setup_repair $setup_margin
}
repair_hold $hold_margin
detailed_placement
check_placement

write_db $layout_dir/4_2_cts.odb

estimate_parasitics -placement
report_macro_clocks $macro_clock_gates $macro_clock_moves

estimate_parasitics -placement
report_stage $layout_dir/4_2_cts.rpt
report_cts -out_file $layout_dir/4_2_cts_tree.rpt

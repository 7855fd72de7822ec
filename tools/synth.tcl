# libraries, slow corner, macros last
read_liberty {*}$::env(SLOW_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# design, with the top's own parameters unless a trial names others
set parameters {}
foreach parameter $::env(TOP_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(RTL_FILES)

# Every module is kept so that cells carry their unit's path, while logic is
# still optimised across the borders. The netlist is written flat.
set_keep_hierarchy -all -across

# Registers keep their names and stored values, and constant or equal ones
# stay, so that equivalence and the scan swap find every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Only an enable shared by 16 flops or more gets a gate. Smaller groups keep
# their multiplexer and stay on the ungated tree, so that the tree builder has
# fewer small gated branches to balance.
set_clock_gating -min_bits 16 -cells $::env(CLOCK_GATE_CELL)

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, so the clocks are taken as ideal here. Without this the
# outputs would also lose the estimated depth of the tree.
set_clock_latency 0 [all_clocks]

set out $::env(SYNTH_DIR)
synthesize -stages $out/stages
write_hints $out/hints

# netlist
write_netlist -flat -paths $out/$::env(DESIGN_NAME).v
write_register_record -flat $out/registers.tsv

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 40 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/design_rules.rpt

# cells, area and flops by unit, and cells by threshold voltage
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} {
        set unit top
    }
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set area($unit) 0.0
        set flops($unit) 0
        set macros($unit) 0
    }
    set master [get_property $cell ref_name]
    incr cells($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    incr flops($unit) [string match DFF* $master]
    incr macros($unit) [string match fake* $master]
    incr flavours([lindex [split $master _] end])
}

set report [open $out/units.rpt w]
puts $report [format "%-28s %8s %8s %7s %11s" unit cells flops macros area_um2]
foreach unit [lsort [array names cells]] {
    puts $report [format "%-28s %8d %8d %7d %11.1f" $unit $cells($unit) $flops($unit) $macros($unit) $area($unit)]
}
puts $report ""
puts $report [format "%-8s %8s" flavour cells]
foreach flavour [lsort [array names flavours]] {
    puts $report [format "%-8s %8d" $flavour $flavours($flavour)]
}
close $report

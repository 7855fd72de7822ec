source [file join [file dirname [file normalize [info script]]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)

# the block as a chip sees it: abstract, models and a top that holds it
read_lef $tech_lef
read_lef $handoff_dir/$design.lef
read_liberty $handoff_dir/${design}_slow.lib
read_liberty $handoff_dir/${design}_fast.lib
read_verilog $handoff_dir/check/wrapper.v
link_design ${design}_wrapper

set block [ord::get_db_block]
set unresolved 0
foreach inst [$block getInsts] {
    if {[get_property [get_cells [$inst getName]] liberty_cell] eq ""} {
        incr unresolved
    }
}
set instance [$block findInst u_block]
set master [$instance getMaster]
set out [open $handoff_dir/check/wrapper.figures w]
puts $out "master [$master getName] [$master getType]"
puts $out "master_pins [llength [$master getMTerms]]"
puts $out "liberty_cell [get_property [get_property [get_cells u_block] liberty_cell] name]"
puts $out "unresolved $unresolved"

# The block's own constraints at its pins, less the environment, which is
# the chip's. The port delays count from the clock pins.
define_scene slow -liberty ${design}_slow
define_scene fast -liberty ${design}_fast
set ::clock_tree_built 0
read_sdc $handoff_dir/model_sdc/wrapper.sdc
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
puts $setup_text
set listed {}
set list_name ""
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> warning]} {
        set list_name [string map {" " _} $warning]
        dict set listed $list_name {}
    } elseif {$list_name ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend listed $list_name $name
    } else {
        set list_name ""
    }
}
puts $out "setup_warnings [dict size $listed]"
dict for {warning names} $listed {
    puts $out "warning_$warning [join $names { }]"
}
puts $out "scenes [join [lmap scene [sta::scenes] {$scene name}] { }]"
foreach scene {slow fast} {
    foreach side {max min} {
        set end [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
        if {$end eq ""} {
            puts $out "worst_${side}_$scene none"
        } else {
            puts $out [format "worst_%s_%s %.1f ps at %s" $side $scene [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
        }
    }
}
close $out
report_checks -path_delay min_max -scenes {slow fast} -format end

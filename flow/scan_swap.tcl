set stage_input $::env(LAYOUT_DIR)/2_2_pdn.odb
source [file join [file dirname [info script]] setup.tcl]
source_hook scan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Each flop with a scan twin is replaced in place, keeping its name and nets.
# The scan enable goes to the port now and the scan input loops back to the
# flop's own output until the chains are stitched by placement, which keeps
# the function and the pin loads close to the final ones.
set swapped {}
foreach {inst twin} [scan_candidates] {
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    dict incr swapped $twin
}

# Only the asynchronously reset flops should be left without a twin. They
# stay out of the chains.
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $name] && ![regexp $clock_gate_pattern $name]} {
        lappend kept "[$inst getName] $name"
    }
}

# every clock gate opens with the scan enable
set gates 0
foreach inst [$block getInsts] {
    if {[regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_enable} {
            $enable connect $scan_enable
            incr gates
        }
    }
}

global_connect
write_db $layout_dir/3_1_scan.odb

# report
set report [open $layout_dir/scan.rpt w]
foreach twin [lsort [dict keys $swapped]] {
    puts $report [format "%-24s %8d" $twin [dict get $swapped $twin]]
}
puts $report [format "%-24s %8d" "clock gates on scan_en" $gates]
puts $report ""
puts $report "flops left out of the chains: [llength $kept]"
foreach entry [lsort $kept] {
    puts $report "  $entry"
}
close $report

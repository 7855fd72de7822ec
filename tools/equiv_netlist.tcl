read_db $::env(EQUIV_LAYOUT)
write_verilog $::env(EQUIV_FULL_NETLIST)

# The copy for the proof leaves out the scan outputs, as its reference does.
# Only the ports go, and this session never saves the layout.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    if {$port in $::env(EQUIV_REMOVED_PORTS)} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    puts "none of the ports $::env(EQUIV_REMOVED_PORTS) is in the layout"
    exit 1
}

# Lockup latches have no register in the RTL. With the scan enable held at 0
# they reach nothing but scan inputs, through buffers, delay cells or pairs of
# inverters once the layout has repaired the chains, so the copy drops them
# with those cells and takes each such scan input from its own flop, as
# before the chains were stitched.
proc drop_scan_path {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            puts "[$inst getName] on a scan path drives a port"
            exit 1
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[matches_any [[$cell getMaster] getName] $::env(EQUIV_SCAN_PATH_CELLS)]} {
                drop_scan_path $cell
            } elseif {[[$load getMTerm] getName] eq $::env(EQUIV_SCAN_INPUT_PIN)} {
                $load disconnect
                $load connect [[$cell findITerm $::env(EQUIV_SCAN_LOOP_PIN)] getNet]
            } else {
                puts "[$inst getName] on a scan path drives [$cell getName]/[[$load getMTerm] getName]"
                exit 1
            }
        }
    }
    odb::dbInst_destroy $inst
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set lockups {}
foreach inst [$block getInsts] {
    if {[matches_any [[$inst getMaster] getName] $::env(EQUIV_LOCKUP_CELLS)]} {
        lappend lockups $inst
    }
}
foreach inst $lockups {
    drop_scan_path $inst
}
puts "lockup latches dropped: [llength $lockups]"

write_verilog $::env(EQUIV_NETLIST)

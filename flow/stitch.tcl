set stage_input $::env(LAYOUT_DIR)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]
source_hook stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "[$inst getName] has no output"
}

# Units are ordered by x, cut into columns of equal count, and each column
# runs north and south in turn, so that an even column count ends at the
# south edge where the chain began.
proc serpentine {units columns} {
    set units [lsort -real -index 1 $units]
    set count [llength $units]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set part [lsort -real -index 2 [lrange $units $first $last]]
        if {$column % 2} {
            set part [lreverse $part]
        }
        lappend ordered {*}$part
    }
    return $ordered
}

# scan flops by clock and edge
foreach clock $scan_clock_order {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock [get_clocks $clock] -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
                set domain([$inst getName]) [list $clock $edge]
            }
        }
    }
}

# flops without a scan input stay out, each for a listed reason
set excluded {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [regexp $clock_gate_pattern [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[info exists domain($name)]} {
        incr flop_count
        continue
    }
    set reason ""
    foreach {pattern text} $scan_exclusions {
        if {[regexp $pattern $name]} {
            set reason $text
            break
        }
    }
    if {$reason eq ""} {
        error "$name ([$master getName]) is neither a scan flop on a known clock nor listed in scan_exclusions"
    }
    lappend excluded [list $name [$master getName] $reason]
}

# A synchronizer's first stage travels with its second, so that no chain
# ends on it and its output reaches no flop but the next stage.
foreach name [array names domain] {
    if {[regsub $sync_first_stage $name $sync_second_stage partner] && [info exists domain($partner)]} {
        set follower($name) $partner
        set leader($partner) $name
    }
}
foreach name [array names domain] {
    if {[info exists leader($name)]} {
        continue
    }
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set members [list $name]
    if {[info exists follower($name)]} {
        lappend members $follower($name)
    }
    lassign $domain($name) clock edge
    lappend units($clock,$edge) [list $members $x $y]
}

# The smaller clocks lead one chain, each clock's falling-edge flops last.
set head {}
set head_x {}
set falling {}
foreach clock [lrange $scan_clock_order 0 end-1] {
    set segment [serpentine [expr {[info exists units($clock,rise)] ? $units($clock,rise) : {}}] $scan_columns]
    if {[info exists units($clock,fall)]} {
        lappend segment {*}$units($clock,fall)
        lappend falling {*}[concat {*}[lmap unit $units($clock,fall) {lindex $unit 0}]]
    }
    lappend head {*}$segment
    lappend head_x {*}[lmap unit $segment {lindex $unit 1}]
}
if {[info exists units($main_clock,fall)]} {
    error "falling-edge flops on $main_clock: [lmap unit $units($main_clock,fall) {lindex $unit 0}]"
}

# chain lengths within one flop of each other
set mean [expr {double($flop_count) / $scan_chain_count}]
set head_length [llength [concat {*}[lmap unit $head {lindex $unit 0}]]]
set core [lsort -real -index 1 $units($main_clock,rise)]
set head_rank 0
if {[llength $head_x]} {
    set head_mean [expr {[tcl::mathop::+ {*}$head_x] / [llength $head_x]}]
    foreach unit $core {
        if {[lindex $unit 1] < $head_mean} {
            incr head_rank
        }
    }
}
set head_strip [expr {min($scan_chain_count - 1, int($head_rank / $mean))}]

# strips from the west, each cut where its share of core flops is reached
set strips {}
set taken 0
set start 0
for {set strip 0} {$strip < $scan_chain_count} {incr strip} {
    set goal [expr {round(($strip + 1) * $mean) - ($strip >= $head_strip ? $head_length : 0)}]
    set part {}
    while {$start < [llength $core] && ($taken < $goal || $strip == $scan_chain_count - 1)} {
        set unit [lindex $core $start]
        lappend part $unit
        incr taken [llength [lindex $unit 0]]
        incr start
    }
    set part [serpentine $part $scan_columns]
    if {$strip == $head_strip} {
        set part [concat $head $part]
    }
    lappend strips $part
}

# strips go to the scan pin pairs in the order of the pairs along the edge
set pairs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set x 0.0
    foreach format [list $scan_in_port $scan_out_port] {
        set box [[$block findBTerm [format $format $chain]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    lappend pairs [list $chain $x]
}
set pairs [lsort -real -index 1 $pairs]

proc clock_of {name} {
    return [lindex $::domain($name) 0]
}

# stitching
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set chains {}
set lockups {}
foreach strip $strips pair $pairs {
    set chain [lindex $pair 0]
    set in_port [$block findBTerm [format $scan_in_port $chain]]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [format $scan_in_port $chain]]
        $in_port connect $net
    }
    set previous ""
    set flops [concat {*}[lmap unit $strip {lindex $unit 0}]]
    set clocks {}
    foreach name $flops {
        set flop [$block findInst $name]
        # A falling-edge flop already hands its bit over half a period before
        # the next rising edge, so only a rising-edge flop needs a latch behind
        # it. A latch there would be open as the flop launches, and its path
        # would show the borrowed time as zero setup slack.
        if {$previous ne "" && [clock_of $previous] ne [clock_of $name] && [lindex $domain($previous) 1] eq "rise"} {
            set from [$block findInst $previous]
            set latch_name "scan_lockup_${chain}_[llength $lockups]"
            set latch [odb::dbInst_create $block $lockup_master $latch_name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$from getLocation]
            $latch setPlacementStatus PLACED
            lappend lockups [list $latch_name $chain [clock_of $previous] $previous $name]
        }
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $flop]
        if {[clock_of $name] ni $clocks} {
            lappend clocks [clock_of $name]
        }
        set previous $name
    }

    # the scan output keeps its port buffer, now fed by the last flop
    set out_net [[$block findBTerm [format $scan_out_port $chain]] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "[format $scan_out_port $chain] is not driven by a buffer"
    }
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
    lappend chains [list $chain [llength $flops] $clocks [lindex $flops 0] [lindex $flops end]]
}

# ties that fed the unstitched scan outputs
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [output_net $inst]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# Every port that switches meets a buffer, as sign-off asks. A buffer
# goes next to the pin, inside the core.
set core_box [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    if {[llength [get_clocks -quiet [$bterm getName]]]} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {[llength [$net getITerms]] == 0} {
        continue
    }

    # A repair buffer that already stands alone at the port serves as its
    # buffer, and is kept from later repair, which removed one at rst_n.
    if {!$bare} {
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + $dbu), [$core_box xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + $dbu), [$core_box yMax] - 2 * $dbu) / double($dbu)}]
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] -location [list $x $y] \
        -buffer_name port_buffer_$name -net_name port_net_$name
    # later repair would otherwise remove a buffer whose port has no delay, such as a reset
    set_dont_touch [get_cells port_buffer_${name}*]
    incr port_buffers
}

global_connect
detailed_placement
check_placement

write_db $layout_dir/4_1_stitch.odb
write_def $layout_dir/4_1_stitch.def

# chain report, committed as the scan chain document
proc table {columns rows} {
    set widths {}
    for {set index 0} {$index < [llength $columns]} {incr index} {
        set width [string length [lindex $columns $index]]
        foreach row $rows {
            set width [expr {max($width, [string length [lindex $row $index]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule [string trimright [join [lmap column $columns width $widths {format %-*s $width $column}] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

proc literal {name} {
    return "``[string map {\\ {}} $name]``"
}

proc thousands {count} {
    return [regsub -all {\d(?=(\d{3})+$)} $count {&,}]
}

set lengths [lmap entry $chains {lindex $entry 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * max($longest - $mean, $mean - $shortest) / $mean}]
set head_chain [lindex $pairs $head_strip 0]
set sync_count [array size follower]

set doc [open $scan_listing w]
puts $doc ".. This file is written by flow/stitch.tcl (make stitch) from the placed layout. Edit the script, not this file."
puts $doc ""
puts $doc "Scan chains"
puts $doc "==========="
puts $doc ""
puts $doc "$scan_chain_count chains hold the [thousands $flop_count] scan flops of ``$design``. Chain k runs\
from [literal [string map {%d k} $scan_in_port]] to [literal [string map {%d k} $scan_out_port]] and is [format %d $shortest] to\
[format %d $longest] flops long, [format %.2f $spread]% from the mean of [format %.1f $mean] at most (the\
specification allows 2%). The chains are ordered by placement. Each takes a strip of the die, counted from the\
west, and runs north and south through it in $scan_columns columns, so that both of its ends lie at the south\
edge, where the scan pins are. Once the clock tree stands, the inside of each chain's run of\
[literal $main_clock] flops is put in order of the nets at the flops' clock pins, which keeps every chain's ends\
and length as listed here. A flop's scan input is fed from the output of the flop ahead of it, which is\
inverted (``QN``) on every scan flop of the kit."
puts $doc ""
puts $doc "The flops of the smaller clocks ([join [lmap clock [lrange $scan_clock_order 0 end-1] {literal $clock}] {, }]) lead\
chain $head_chain, ahead of its [literal $main_clock] flops, so that [llength $lockups] lockup latches\
([literal $lockup_cell]) serve the whole design. A lockup latch is clocked by the flop ahead of it and is open\
while that clock is low, so the next clock's flop takes the bit half a shift period later, whatever the skew\
between the trees. The falling-edge flops ([join [lmap name $falling {literal $name}] {, }]) come last among the flops\
of their clock. Each captures half a period after the rising-edge flop ahead of it and hands its bit to the next\
clock's flop half a period before that flop's rising edge, so it needs no lockup latch behind it. Each of the $sync_count synchronizer first stages is followed in its chain by its own second stage, so no chain\
ends on a first stage."
puts $doc ""
puts $doc "Chains"
puts $doc "------"
puts $doc ""
set rows {}
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry chain length clocks first last
    lappend rows [list $chain $length [join $clocks {, }] [literal $first] [literal $last]]
}
puts $doc [table {Chain Flops Clocks {First flop} {Last flop}} $rows]
puts $doc ""
puts $doc "Lockup latches"
puts $doc "--------------"
puts $doc ""
set rows [lmap entry $lockups {
    lassign $entry latch chain clock from to
    list [literal $latch] $chain $clock [literal $from] [literal $to]
}]
puts $doc [table {Latch Chain Clock After Before} $rows]
puts $doc ""
puts $doc "Flops left out"
puts $doc "--------------"
puts $doc ""
puts $doc "These flops have no scan twin in the kit, because they are reset asynchronously, and they stay out of the\
chains."
puts $doc ""
set rows [lmap entry [lsort -index 0 $excluded] {
    lassign $entry name master reason
    list [literal $name] $master $reason
}]
puts $doc [table {Flop Cell Reason} $rows]
close $doc

set report [open $layout_dir/stitch.rpt w]
puts $report [format "chains %d, flops %d, lengths %d to %d (mean %.1f, %.2f %% apart), lockups %d, port buffers %d, left out %d" \
    $scan_chain_count $flop_count $shortest $longest $mean $spread [llength $lockups] $port_buffers [llength $excluded]]
foreach entry [lsort -integer -index 0 $chains] {
    puts $report $entry
}
close $report

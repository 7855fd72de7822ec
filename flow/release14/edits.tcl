# edits of the metal-only ECO of release 1.4 on the netlist of release 1.3

# A pin moves only from the net that 1.3's layout gave it, so that a base
# built otherwise stops the ECO.
proc move_pin {inst pin from to} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
        error "eco14: $inst/$pin is not on $from"
    }
    $iterm disconnect
    $iterm connect [find_net $to]
    lappend ::eco_nets $from $to
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match *eco14_* $name]} {
            error "eco14: the base has no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A spare is taken only as 1.3 left it: of its kind, every input on a tie
# net of its cluster and its output open. Each input is lifted off its tie
# net, and the spare keeps its name, place and master.
proc use_spare {name master connections} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco14: $name is not a spare $master of the base"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                error "eco14: the output of $name is on [$net getName]"
            }
        } elseif {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
            error "eco14: $name/[[$iterm getMTerm] getName] is not on a tie net"
        }
    }

    # 1.3 keeps its spares and tie nets from any repair, and so does 1.4
    $inst setDoNotTouch 0
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            lappend ::eco_nets [$tie getName]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
        }
        $iterm connect [find_net $net_name]
        lappend ::eco_nets $net_name
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && ![$iterm isOutputSignal] && \
                [string match spare_*_tie*_net [[$iterm getNet] getName]]} {
            error "eco14: $name/[[$iterm getMTerm] getName] is left on its tie net"
        }
    }
    lappend ::eco_spares $name
}

set eco_nets {}
set eco_spares {}

# nets of release 1.3 in the phase controller
set phase0 u_phase_ctrl._0226_
set phase2_n u_phase_ctrl._0003_
set command_stop u_phase_ctrl._0346_
set write_control u_phase_ctrl._0342_
set written_n _0465_
set phase0_n u_phase_ctrl._0001_
set track_enable u_phase_ctrl._0295_
set access u_phase_ctrl._0302_
set core_reset net5829

# A stop whose access falls in the end cycle of a pass is taken as a pending
# one: the end term of take_stop, pass_over & stop pending & track_next,
# takes phase0 | command_stop in place of phase0. pass_over holds only in
# pass and stop pending, which differ in phase0 alone.
use_spare spare_c32_or2_1 OR2x2_ASAP7_75t_L \
    [list A $phase0 B $command_stop Y u_phase_ctrl.eco14_stop_at_end]
move_pin u_phase_ctrl._1658_ B $phase0 u_phase_ctrl.eco14_stop_at_end

# A CONTROL write that clears track_enable in stop pending returns the
# phase to pass, which differs in phase0 alone. In the other phases below
# stop drain such a write already gives phase0 = 0, so phase2 = 0 is the only
# decode needed. The term that holds phase0 takes phase0 & ~drop, off the
# late inputs of its AO32.
use_spare spare_c32_and3_1 AND3x1_ASAP7_75t_L \
    [list A $write_control B $written_n C $phase2_n Y u_phase_ctrl.eco14_clear]
use_spare spare_c32_aoi21_1 AOI21xp5_ASAP7_75t_L \
    [list A1 u_phase_ctrl.eco14_clear A2 $track_enable B $phase0_n Y u_phase_ctrl.eco14_phase0_kept]
move_pin u_phase_ctrl._2203_ B2 $phase0 u_phase_ctrl.eco14_phase0_kept

# The read data register loads on an access alone and no longer on the core
# reset. Its enable is access | reset, and both pins of that OR2 now take
# access, so no spare is needed.
move_pin u_phase_ctrl._1717_ A $core_reset $access

# An event is recorded only while events are enabled (core ready and no BIST
# run), the term of evt_ready's next state. recorded is the NOR of ~te,
# ~pin_valid and ~pin_ready, and ~te, which arrives last, takes
# ~te | ~enabled. The enable is formed next to its flops and buffered across
# the block, so that the core ready net that times the register crossing
# takes one more pin and no long wire.
set track_enable_n net20469
set core_ready _1444_
set bist_idle net20470
use_spare spare_c15_nand2_1 NAND2x1_ASAP7_75t_L \
    [list A $core_ready B $bist_idle Y u_intake.eco14_disabled_near]
use_spare spare_c15_buf_1 BUFx4_ASAP7_75t_L \
    [list A u_intake.eco14_disabled_near Y u_intake.eco14_disabled]
use_spare spare_c01_or2_1 OR2x2_ASAP7_75t_L \
    [list A $track_enable_n B u_intake.eco14_disabled Y u_intake.eco14_not_recording]
move_pin u_intake._403_ A $track_enable_n u_intake.eco14_not_recording

set eco_nets [lsort -unique $eco_nets]

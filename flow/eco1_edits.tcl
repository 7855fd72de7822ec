# cell edits of the first ECO on the netlist of release 1.0

# A pin moves only from the net that 1.0's layout gave it, so that a base
# built otherwise stops the ECO. Flop names hold brackets, so pins are found
# in the database rather than by pattern.
proc move_pin {inst pin from to} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
        error "eco1: $inst/$pin is not on $from"
    }
    $iterm disconnect
    $iterm connect [$block findNet $to]
}

# A new cell must not be in the base, and a net of the base must be there.
proc add_cell {name master connections} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco1: $name is in the base already"
    }
    make_instance $name $master
    foreach {pin net} $connections {
        if {[get_nets -quiet $net] eq ""} {
            if {![string match u_phase_ctrl.eco1_* $net]} {
                error "eco1: the base has no net $net"
            }
            make_net $net
        }
        connect_pin $net $name/$pin
    }
    lappend ::eco_instances $name
}

# nets of release 1.0 in the phase controller
set write_control_n u_phase_ctrl._0746_
set write_data_n _0465_
set pass_over u_phase_ctrl._0422_
set replay_over u_phase_ctrl._0427_
set phase_bit0 u_phase_ctrl._0236_
set core_running net23963

# The end of a pass or replay in the cycle of a CONTROL write takes the phase
# from the value written (cross_wdata[0]), and a stop pending in the pass
# acts only for 1:
#   fix        = running & write_control & (pass_over | replay_over)
#   phase      = written ? (stop pending ? stop drain : tracking) : idle
#   stop_mark  = written & stop pending
# The choice is made next to the flops, because write_control and the core
# reset arrive too late for the phase logic of 1.0 to take them at its start.
set eco_instances {}
add_cell u_phase_ctrl.eco1_write_control_inv INVx1_ASAP7_75t_R \
    [list A $write_control_n Y u_phase_ctrl.eco1_write_control]
add_cell u_phase_ctrl.eco1_written_inv INVx1_ASAP7_75t_R \
    [list A $write_data_n Y u_phase_ctrl.eco1_written]
add_cell u_phase_ctrl.eco1_end_or OR2x2_ASAP7_75t_R \
    [list A $pass_over B $replay_over Y u_phase_ctrl.eco1_end]
add_cell u_phase_ctrl.eco1_fix_and AND3x1_ASAP7_75t_R \
    [list A $core_running B u_phase_ctrl.eco1_write_control C u_phase_ctrl.eco1_end Y u_phase_ctrl.eco1_fix]
add_cell u_phase_ctrl.eco1_fix_inv INVx1_ASAP7_75t_R \
    [list A u_phase_ctrl.eco1_fix Y u_phase_ctrl.eco1_fix_n]
add_cell u_phase_ctrl.eco1_stop_pending_and AND2x2_ASAP7_75t_R \
    [list A $pass_over B $phase_bit0 Y u_phase_ctrl.eco1_stop_pending]
add_cell u_phase_ctrl.eco1_stop_and AND2x2_ASAP7_75t_R \
    [list A u_phase_ctrl.eco1_written B u_phase_ctrl.eco1_stop_pending Y u_phase_ctrl.eco1_stop]
add_cell u_phase_ctrl.eco1_tracking_nor NOR2x1_ASAP7_75t_R \
    [list A $write_data_n B u_phase_ctrl.eco1_stop_pending Y u_phase_ctrl.eco1_tracking]

# A selection goes in front of the D pins that can differ. Bit 1 of the phase
# is 0 after every end, in 1.0 as in the ECO. The selections are of the
# fastest threshold voltage, since the paths of 1.0 to these pins leave about
# 50 ps.
set eco_nets {}
foreach {flop old value name} {
    u_phase_ctrl.phase[0]$_DFFE_PP_ u_phase_ctrl._0840_ u_phase_ctrl.eco1_tracking u_phase_ctrl.eco1_phase0
    u_phase_ctrl.phase[2]$_DFFE_PP_ u_phase_ctrl._0844_ u_phase_ctrl.eco1_stop u_phase_ctrl.eco1_phase2
    u_phase_ctrl.stop_mark$_DFF_P_ u_phase_ctrl._1096_ u_phase_ctrl.eco1_stop u_phase_ctrl.eco1_stop_mark
} {
    add_cell ${name}_ao AO22x1_ASAP7_75t_SL \
        [list A1 u_phase_ctrl.eco1_fix A2 $value B1 u_phase_ctrl.eco1_fix_n B2 $old Y ${name}_d]
    move_pin $flop D $old ${name}_d
    lappend eco_nets $old ${name}_d
}

# The selections are placed first, next to their flops, and the cells that
# feed them after.
set eco_instances [concat [lrange $eco_instances end-2 end] [lrange $eco_instances 0 end-3]]

# every net whose pins changed
lappend eco_nets $write_control_n $write_data_n $pass_over $replay_over $phase_bit0 $core_running \
    u_phase_ctrl.eco1_write_control u_phase_ctrl.eco1_written u_phase_ctrl.eco1_end u_phase_ctrl.eco1_fix \
    u_phase_ctrl.eco1_fix_n u_phase_ctrl.eco1_stop_pending u_phase_ctrl.eco1_stop u_phase_ctrl.eco1_tracking

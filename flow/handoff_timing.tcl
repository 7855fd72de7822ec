source [file join [file dirname [file normalize [info script]]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set corner_libraries [dict create slow $liberty_files fast $fast_liberty_files]

# ports sampled from every interface, with the clock of their registers
set sampled_inputs {
    evt_valid clk  evt_data[0] clk  evt_data[127] clk  eg_tready clk
    ftm_req_credit clk  ftm_rsp_valid clk  ftm_rsp_data[0] clk  ftm_rsp_data[125] clk
    reg_req reg_clk  reg_addr[7] reg_clk  reg_wdata[0] reg_clk  tms tck  tdi tck
}
set sampled_outputs {
    evt_ready clk  eg_tvalid clk  eg_tdata[0] clk  eg_tdata[511] clk  eg_tkeep[63] clk  eg_tlast clk  eg_tuser[31] clk
    ftm_req_valid clk  ftm_req_index[0] clk  ftm_req_tag[4] clk  reg_ack reg_clk  reg_rdata[31] reg_clk  tdo tck
}

foreach lib [dict get $corner_libraries $corner] {
    read_liberty $lib
}
read_db $layout_dir/6_final.odb
read_spef $handoff_dir/${design}_$corner.spef

# The port delays count from the clock pins here, as the model's arcs do,
# and the uncertainty is left to the chip, so that each path gives the
# model's figure directly.
set ::clock_tree_built 0
read_sdc $handoff_dir/model_sdc/func.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
foreach {port clock} $sampled_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}

# time of the launching clock edge, from the first clock line of the path
proc launch_edge {side edge port} {
    with_output_to_variable text {report_checks -path_delay $side -${edge}_to [get_ports $port] -digits 4}
    if {![regexp -line {^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $text -> time]} {
        error "no launching clock edge in the path to $port"
    }
    return $time
}

set out [open $handoff_dir/check/timing_$corner.figures w]
puts $out "corner $corner"
foreach {port clock} $sampled_inputs {
    foreach edge {rise fall} {
        set setup [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -sort_by_slack] 0]
        set hold [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay min -sort_by_slack] 0]
        if {$setup eq "" || $hold eq ""} {
            puts $out "input $port $clock setup $edge none"
            puts $out "input $port $clock hold $edge none"
            continue
        }
        set setup_ps [sta::time_sta_ui [expr {[$setup data_arrival_time] - [$setup data_required_time] + [$setup target_clk_time]}]]
        set hold_ps [sta::time_sta_ui [expr {[$hold data_required_time] - [$hold target_clk_time] - [$hold data_arrival_time]}]]
        puts $out [format "input %s %s setup %s %.3f" $port $clock $edge $setup_ps]
        puts $out [format "input %s %s hold %s %.3f" $port $clock $edge $hold_ps]
    }
}

# The model's delay arcs carry no derate, since the chip derates them as it
# does every cell, while its checks keep the block's derates. Outputs are
# therefore timed without them.
unset_timing_derate
foreach {port clock} $sampled_outputs {
    foreach edge {rise fall} {
        foreach side {max min} {
            set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -sort_by_slack] 0]
            if {$end eq ""} {
                puts $out "output $port $clock $side $edge none"
                continue
            }
            set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - [launch_edge $side $edge $port]}]
            puts $out [format "output %s %s %s %s %.3f" $port $clock $side $edge $delay]
        }
    }
}
close $out

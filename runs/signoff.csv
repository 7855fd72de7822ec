name,figure,value
myeik_fme,bench_cycles,10777
myeik_fme,bench_entries_per_slice_cycle,1
myeik_fme,bench_events_per_cycle,1
myeik_fme,bench_mbist_cycles,12806
myeik_fme,bench_peak_end_ns,5004.16
myeik_fme,bench_peak_start_ns,4127.36
myeik_fme,cell_area_um2,16633.4
myeik_fme,core_area_um2,65960.4
myeik_fme,die_area_um2,68259.6
myeik_fme,excepted_endpoints,7153
myeik_fme,exceptions,27
myeik_fme,hold_slack_ns,0.005402
myeik_fme,max_delays_ns,24.64
myeik_fme,period_ns,0.64
myeik_fme,power_mw,93.5811
myeik_fme,setup_slack_ns,0.010815
myeik_fme,synth_cells,83618
myeik_fme,timed_endpoints,223809
myeik_fme,wire_length_um,1.03553e+06
myeik_fme_1_2,bench_cycles,10777
myeik_fme_1_2,bench_entries_per_slice_cycle,1
myeik_fme_1_2,bench_events_per_cycle,1
myeik_fme_1_2,bench_mbist_cycles,12806
myeik_fme_1_2,bench_peak_end_ns,5004.16
myeik_fme_1_2,bench_peak_start_ns,4127.36
myeik_fme_1_2,cell_area_um2,16587.8
myeik_fme_1_2,core_area_um2,65960.4
myeik_fme_1_2,die_area_um2,68259.6
myeik_fme_1_2,excepted_endpoints,7150
myeik_fme_1_2,exceptions,27
myeik_fme_1_2,hold_slack_ns,0.008622
myeik_fme_1_2,max_delays_ns,24.64
myeik_fme_1_2,period_ns,0.64
myeik_fme_1_2,power_mw,87.004
myeik_fme_1_2,setup_slack_ns,0.018429
myeik_fme_1_2,synth_cells,82958
myeik_fme_1_2,timed_endpoints,223806
myeik_fme_1_2,wire_length_um,1.00795e+06
myeik_fme_1_3,bench_cycles,10777
myeik_fme_1_3,bench_entries_per_slice_cycle,1
myeik_fme_1_3,bench_events_per_cycle,1
myeik_fme_1_3,bench_mbist_cycles,12806
myeik_fme_1_3,bench_peak_end_ns,5004.16
myeik_fme_1_3,bench_peak_start_ns,4127.36
myeik_fme_1_3,cell_area_um2,16717.4
myeik_fme_1_3,core_area_um2,65960.4
myeik_fme_1_3,die_area_um2,68259.6
myeik_fme_1_3,excepted_endpoints,7150
myeik_fme_1_3,exceptions,27
myeik_fme_1_3,hold_slack_ns,0.009684
myeik_fme_1_3,max_delays_ns,24.64
myeik_fme_1_3,period_ns,0.64
myeik_fme_1_3,power_mw,87.0081
myeik_fme_1_3,setup_slack_ns,0.018668
myeik_fme_1_3,synth_cells,82958
myeik_fme_1_3,timed_endpoints,223806
myeik_fme_1_3,wire_length_um,1.00928e+06
myeik_fme_1_4,bench_cycles,10777
myeik_fme_1_4,bench_entries_per_slice_cycle,1
myeik_fme_1_4,bench_events_per_cycle,1
myeik_fme_1_4,bench_mbist_cycles,12806
myeik_fme_1_4,bench_peak_end_ns,5004.16
myeik_fme_1_4,bench_peak_start_ns,4127.36
myeik_fme_1_4,cell_area_um2,16717.4
myeik_fme_1_4,core_area_um2,65960.4
myeik_fme_1_4,die_area_um2,68259.6
myeik_fme_1_4,excepted_endpoints,7150
myeik_fme_1_4,exceptions,27
myeik_fme_1_4,hold_slack_ns,0.008612
myeik_fme_1_4,max_delays_ns,24.64
myeik_fme_1_4,period_ns,0.64
myeik_fme_1_4,power_mw,87.0087
myeik_fme_1_4,setup_slack_ns,0.017678
myeik_fme_1_4,synth_cells,82321
myeik_fme_1_4,timed_endpoints,223806
myeik_fme_1_4,wire_length_um,1.00959e+06
myeik_fme_1_5,bench_cycles,10777
myeik_fme_1_5,bench_entries_per_slice_cycle,1
myeik_fme_1_5,bench_events_per_cycle,1
myeik_fme_1_5,bench_mbist_cycles,12806
myeik_fme_1_5,bench_peak_end_ns,5004.16
myeik_fme_1_5,bench_peak_start_ns,4127.36
myeik_fme_1_5,cell_area_um2,16418.6
myeik_fme_1_5,core_area_um2,65960.4
myeik_fme_1_5,die_area_um2,68259.6
myeik_fme_1_5,excepted_endpoints,6298
myeik_fme_1_5,exceptions,27
myeik_fme_1_5,hold_slack_ns,0.005971
myeik_fme_1_5,max_delays_ns,24.64
myeik_fme_1_5,period_ns,0.64
myeik_fme_1_5,power_mw,87.0308
myeik_fme_1_5,setup_slack_ns,0.017804
myeik_fme_1_5,synth_cells,82321
myeik_fme_1_5,timed_endpoints,223818
myeik_fme_1_5,wire_length_um,1.0224e+06
myeik_fme_1_6,bench_cycles,9571
myeik_fme_1_6,bench_entries_per_slice_cycle,1
myeik_fme_1_6,bench_events_per_cycle,1
myeik_fme_1_6,bench_mbist_cycles,12806
myeik_fme_1_6,bench_peak_end_ns,4398.08
myeik_fme_1_6,bench_peak_start_ns,4222.72
myeik_fme_1_6,bench_replay_entries_per_slice_cycle,1
myeik_fme_1_6,cell_area_um2,18206
myeik_fme_1_6,core_area_um2,65960.4
myeik_fme_1_6,die_area_um2,68259.6
myeik_fme_1_6,excepted_endpoints,6794
myeik_fme_1_6,exceptions,27
myeik_fme_1_6,hold_slack_ns,0.000665
myeik_fme_1_6,max_delays_ns,24.64
myeik_fme_1_6,period_ns,0.64
myeik_fme_1_6,power_mw,119.991
myeik_fme_1_6,setup_slack_ns,0.003783
myeik_fme_1_6,synth_cells,92206
myeik_fme_1_6,timed_endpoints,240618
myeik_fme_1_6,wire_length_um,1.14031e+06
myeik_fme_1_7,bench_cycles,9571
myeik_fme_1_7,bench_entries_per_slice_cycle,1
myeik_fme_1_7,bench_events_per_cycle,1
myeik_fme_1_7,bench_mbist_cycles,12806
myeik_fme_1_7,bench_peak_end_ns,4398.08
myeik_fme_1_7,bench_peak_start_ns,4222.72
myeik_fme_1_7,bench_replay_entries_per_slice_cycle,1
myeik_fme_1_7,cell_area_um2,19501.7
myeik_fme_1_7,core_area_um2,65960.4
myeik_fme_1_7,die_area_um2,68259.6
myeik_fme_1_7,excepted_endpoints,4926
myeik_fme_1_7,exceptions,27
myeik_fme_1_7,hold_slack_ns,0.005479
myeik_fme_1_7,max_delays_ns,24.64
myeik_fme_1_7,period_ns,0.64
myeik_fme_1_7,power_mw,120.205
myeik_fme_1_7,setup_slack_ns,0.014606
myeik_fme_1_7,synth_cells,98480
myeik_fme_1_7,timed_endpoints,258986
myeik_fme_1_7,wire_length_um,1.22817e+06
myeik_fme_eco1,bench_cycles,10777
myeik_fme_eco1,bench_entries_per_slice_cycle,1
myeik_fme_eco1,bench_events_per_cycle,1
myeik_fme_eco1,bench_mbist_cycles,12806
myeik_fme_eco1,bench_peak_end_ns,5004.16
myeik_fme_eco1,bench_peak_start_ns,4127.36
myeik_fme_eco1,cell_area_um2,16634.4
myeik_fme_eco1,core_area_um2,65960.4
myeik_fme_eco1,die_area_um2,68259.6
myeik_fme_eco1,excepted_endpoints,7153
myeik_fme_eco1,exceptions,27
myeik_fme_eco1,hold_slack_ns,0.005326
myeik_fme_eco1,max_delays_ns,24.64
myeik_fme_eco1,period_ns,0.64
myeik_fme_eco1,power_mw,93.5813
myeik_fme_eco1,setup_slack_ns,0.010882
myeik_fme_eco1,synth_cells,82958
myeik_fme_eco1,timed_endpoints,223809
myeik_fme_eco1,wire_length_um,1.03562e+06

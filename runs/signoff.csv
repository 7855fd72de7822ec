name,figure,value
myeik_fme,bench_cycles,10302
myeik_fme,bench_entries_per_slice_cycle,1
myeik_fme,bench_events_per_cycle,1
myeik_fme,bench_mbist_cycles,7686
myeik_fme,bench_peak_end_ns,4680.96
myeik_fme,bench_peak_start_ns,3796.48
myeik_fme,cell_area_um2,17014.6
myeik_fme,core_area_um2,65960.4
myeik_fme,die_area_um2,68259.6
myeik_fme,excepted_endpoints,7134
myeik_fme,exceptions,27
myeik_fme,hold_slack_ns,0.004379
myeik_fme,max_delays_ns,24.64
myeik_fme,period_ns,0.64
myeik_fme,power_mw,94.027
myeik_fme,setup_slack_ns,0
myeik_fme,synth_cells,82847
myeik_fme,timed_endpoints,223754
myeik_fme,wire_length_um,896001

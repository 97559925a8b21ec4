name,figure,value
stanger_et,bench_cycles_per_event,3.9996
stanger_et,bench_event_latency_cycles,17
stanger_et,bench_workload_window_end_ns,1.12315e+06
stanger_et,bench_workload_window_start_ns,56618.6
stanger_et,cell_area_um2,547184
stanger_et,core_area_um2,6.3886e+06
stanger_et,die_area_um2,6.44045e+06
stanger_et,excepted_endpoints,13306
stanger_et,exceptions,10
stanger_et,hold_slack_ns,0.072837
stanger_et,max_delays_ns,53.333
stanger_et,period_ns,13.333
stanger_et,power_mw,120.414
stanger_et,setup_slack_ns,0.338773
stanger_et,synth_cells,73766
stanger_et,timed_endpoints,27631
stanger_et,wire_length_um,3.58244e+06

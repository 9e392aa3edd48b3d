name,figure,value
gpb_part,bench_arrival_rate,4
gpb_part,bench_cycles,4065
gpb_part,bench_departure_rate,3.9875
gpb_part,bench_read_latency_max,10
gpb_part,bench_read_latency_min,10
gpb_part,bench_refill_departure_rate,3.883
gpb_part,bench_window_end_ns,2484.5
gpb_part,bench_window_start_ns,484.5
gpb_part,cell_area_um2,4575.25
gpb_part,core_area_um2,20585
gpb_part,die_area_um2,20695.5
gpb_part,excepted_endpoints,164
gpb_part,exceptions,10
gpb_part,hold_slack_ns,0.008745
gpb_part,max_delays_ns,1
gpb_part,multicycles,7
gpb_part,period_ns,1
gpb_part,power_mw,39.4318
gpb_part,setup_slack_ns,0.015161
gpb_part,synth_cells,25063
gpb_part,timed_endpoints,22440
gpb_part,wire_length_um,369538
gpb_tile,bench_arrival_rate,4
gpb_tile,bench_cycles,4065
gpb_tile,bench_departure_rate,3.9875
gpb_tile,bench_read_latency_max,10
gpb_tile,bench_read_latency_min,10
gpb_tile,bench_refill_departure_rate,3.883
gpb_tile,bench_window_end_ns,2484.5
gpb_tile,bench_window_start_ns,484.5
gpb_tile,cell_area_um2,9645.84
gpb_tile,core_area_um2,211541
gpb_tile,die_area_um2,282333
gpb_tile,excepted_endpoints,240
gpb_tile,exceptions,14
gpb_tile,hold_slack_ns,0.006714
gpb_tile,max_delays_ns,1
gpb_tile,period_ns,1
gpb_tile,power_mw,356.877
gpb_tile,read_latency_spread,0
gpb_tile,setup_slack_ns,0.038746
gpb_tile,synth_cells,36881
gpb_tile,timed_endpoints,72222
gpb_tile,wire_length_um,2.23862e+06

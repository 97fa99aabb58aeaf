name,figure,value
pse,bench_ack_latency_cycles,10
pse,bench_local_cycles_per_line,2
pse,bench_peer_cycles_per_line,2
pse,cell_area_um2,20450.8
pse,core_area_um2,60571.8
pse,die_area_um2,62744.5
pse,excepted_endpoints,434
pse,exceptions,10
pse,hold_slack_ns,-0.103833
pse,max_delays_ns,1
pse,period_ns,1
pse,power_mw,105.006
pse,setup_slack_ns,-0.046311
pse,synth_cells,85949
pse,timed_endpoints,97872
pse,wire_length_um,1.02444e+06

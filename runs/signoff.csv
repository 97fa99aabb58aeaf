name,figure,value
pse,bench_ack_latency_cycles,10
pse,bench_local_cycles_per_line,2
pse,bench_peer_cycles_per_line,2
pse,cell_area_um2,20327.4
pse,core_area_um2,60571.8
pse,die_area_um2,62744.5
pse,excepted_endpoints,432
pse,exceptions,11
pse,hold_slack_ns,0.003732
pse,max_delays_ns,1
pse,period_ns,1
pse,power_mw,103.637
pse,setup_slack_ns,0.013181
pse,synth_cells,86525
pse,timed_endpoints,98194
pse,wire_length_um,1.0308e+06

name,figure,value
pse,bench_ack_latency_cycles,10
pse,bench_local_cycles_per_line,2
pse,bench_peer_cycles_per_line,2
pse,cell_area_um2,21088.9
pse,core_area_um2,60571.8
pse,die_area_um2,62744.5
pse,excepted_endpoints,452
pse,exceptions,11
pse,hold_slack_ns,0.006064
pse,max_delays_ns,1
pse,period_ns,1
pse,power_mw,109.038
pse,setup_slack_ns,0.011211
pse,synth_cells,90799
pse,timed_endpoints,98674
pse,wire_length_um,1.06847e+06

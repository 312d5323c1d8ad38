name,figure,value
tile,bench_hop_latency_cycles,2
tile,bench_router_gbps,204
tile,cell_area_um2,3964.42
tile,core_area_um2,6556.63
tile,die_area_um2,6911.09
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.005034
tile,period_ns,1.176
tile,power_mw,9.42022
tile,setup_slack_ns,-0.018179
tile,synth_cells,25995
tile,timed_endpoints,20716
tile,wire_length_um,188920

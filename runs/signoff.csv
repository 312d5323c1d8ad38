name,figure,value
fabric,bench_cycles,2526
fabric,bench_escape_vc1_flits,665
fabric,bench_escape_wait_latency_cycles,11
fabric,bench_stream_flits_per_cycle,1
fabric,bench_stream_latency_cycles,6
fabric,bench_virus_busy_pct,100
fabric,bench_virus_end_ns,2880.8
fabric,bench_virus_start_ns,524.799
fabric,cell_area_um2,5861.89
fabric,core_area_um2,88507.5
fabric,die_area_um2,90000
fabric,excepted_endpoints,21132
fabric,exceptions,17
fabric,hold_slack_ns,0.006012
fabric,max_delays_ns,1
fabric,period_ns,1.176
fabric,power_mw,99.9742
fabric,setup_slack_ns,0.038127
fabric,synth_cells,23627
fabric,timed_endpoints,51858
fabric,wire_length_um,224731
tile,bench_hop_latency_cycles,2
tile,bench_router_gbps,204
tile,bench_workload_end_ns,1975.09
tile,bench_workload_start_ns,93.492
tile,cell_area_um2,3740.62
tile,core_area_um2,6556.63
tile,die_area_um2,6911.09
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.005153
tile,period_ns,1.176
tile,power_mw,10.241
tile,setup_slack_ns,0.011501
tile,synth_cells,25995
tile,timed_endpoints,20716
tile,wire_length_um,192271

name,figure,value
fabric,bench_cycles,2526
fabric,bench_escape_vc1_flits,665
fabric,bench_escape_wait_latency_cycles,11
fabric,bench_stream_flits_per_cycle,1
fabric,bench_stream_latency_cycles,6
fabric,bench_virus_busy_pct,100
fabric,bench_virus_end_ns,2880.8
fabric,bench_virus_start_ns,524.799
fabric,cell_area_um2,5772.91
fabric,core_area_um2,88507.5
fabric,die_area_um2,90000
fabric,excepted_endpoints,21132
fabric,exceptions,16
fabric,hold_slack_ns,0.004576
fabric,max_delays_ns,1
fabric,period_ns,1.176
fabric,power_mw,100.69
fabric,setup_slack_ns,0.027859
fabric,synth_cells,23609
fabric,timed_endpoints,61332
fabric,wire_length_um,261000
fabric_1ghz,bench_cycles,2530
fabric_1ghz,bench_escape_vc1_flits,665
fabric_1ghz,bench_escape_wait_latency_cycles,11
fabric_1ghz,bench_stream_flits_per_cycle,1
fabric_1ghz,bench_stream_latency_cycles,6
fabric_1ghz,bench_virus_busy_pct,100
fabric_1ghz,bench_virus_end_ns,2456.4
fabric_1ghz,bench_virus_start_ns,452.403
fabric_1ghz,cell_area_um2,5772.91
fabric_1ghz,core_area_um2,88507.5
fabric_1ghz,die_area_um2,90000
fabric_1ghz,excepted_endpoints,21132
fabric_1ghz,exceptions,16
fabric_1ghz,hold_slack_ns,0.004576
fabric_1ghz,max_delays_ns,1
fabric_1ghz,period_ns,1
fabric_1ghz,power_mw,117.264
fabric_1ghz,setup_slack_ns,0.014851
fabric_1ghz,synth_cells,23609
fabric_1ghz,timed_endpoints,61332
fabric_1ghz,wire_length_um,261000
tile,bench_hop_latency_cycles,2
tile,bench_router_gbps,204
tile,bench_workload_end_ns,1975.09
tile,bench_workload_start_ns,93.492
tile,cell_area_um2,3758.69
tile,core_area_um2,6556.63
tile,die_area_um2,6911.09
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.005265
tile,period_ns,1.176
tile,power_mw,10.2902
tile,setup_slack_ns,0.079923
tile,synth_cells,25995
tile,timed_endpoints,20716
tile,wire_length_um,193482
tile_1ghz,bench_hop_latency_cycles,2
tile_1ghz,bench_router_gbps,204
tile_1ghz,bench_workload_end_ns,1679.5
tile_1ghz,bench_workload_start_ns,79.5
tile_1ghz,cell_area_um2,3758.69
tile_1ghz,core_area_um2,6556.63
tile_1ghz,die_area_um2,6911.09
tile_1ghz,excepted_endpoints,0
tile_1ghz,exceptions,1
tile_1ghz,hold_slack_ns,0.005265
tile_1ghz,period_ns,1
tile_1ghz,power_mw,12.0336
tile_1ghz,router_throughput_gbps,240
tile_1ghz,setup_slack_ns,0.010243
tile_1ghz,synth_cells,25995
tile_1ghz,timed_endpoints,20716
tile_1ghz,wire_length_um,193482

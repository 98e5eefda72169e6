name,figure,value
phv_file,bench_cycles,10614
phv_file,bench_cycles_per_packet,10.31
phv_file,bench_paced_cycles_per_packet,12
phv_file,bench_traffic_end_ns,9277
phv_file,bench_traffic_start_ns,2920
phv_file,cell_area_um2,12269
phv_file,core_area_um2,29349.8
phv_file,die_area_um2,30889.5
phv_file,excepted_endpoints,2860
phv_file,exceptions,30
phv_file,hold_slack_ns,0.002969
phv_file,max_delays_ns,0.8888
phv_file,period_ns,0.8888
phv_file,power_mw,132.812
phv_file,setup_slack_ns,-0.04192
phv_file,synth_cells,58957
phv_file,timed_endpoints,51104
phv_file,wire_length_um,1.18436e+06

name,figure,value
nfhd_part,bench_cycles,50899
nfhd_part,bench_latency_cycles,20
nfhd_part,bench_latency_rx_cycles,23.9
nfhd_part,bench_samples_per_cycle,4.264
nfhd_part,bench_stopped_port_samples_per_cycle,4.18
nfhd_part,cell_area_um2,5104.17
nfhd_part,core_area_um2,18419.3
nfhd_part,die_area_um2,19030
nfhd_part,excepted_endpoints,0
nfhd_part,exceptions,2
nfhd_part,hold_slack_ns,0.005908
nfhd_part,period_ns,0.889
nfhd_part,power_mw,61.1797
nfhd_part,setup_slack_ns,0.034304
nfhd_part,synth_cells,34532
nfhd_part,timed_endpoints,21730
nfhd_part,wire_length_um,283795

name,figure,value
nfhd_part,bench_cycles,50899
nfhd_part,bench_input_beats_config,119
nfhd_part,bench_input_beats_discarded,304
nfhd_part,bench_input_beats_iq,780
nfhd_part,bench_input_cycles_config,272
nfhd_part,bench_input_cycles_discarded,342
nfhd_part,bench_input_cycles_iq,871
nfhd_part,bench_latency_cycles,20
nfhd_part,bench_latency_rx_cycles,23.9
nfhd_part,bench_samples_per_cycle,4.264
nfhd_part,bench_stopped_port_samples_per_cycle,2.986
nfhd_part,cell_area_um2,5101.75
nfhd_part,core_area_um2,18419.3
nfhd_part,die_area_um2,19030
nfhd_part,excepted_endpoints,0
nfhd_part,exceptions,2
nfhd_part,hold_slack_ns,0.010173
nfhd_part,period_ns,0.889
nfhd_part,power_mw,61.137
nfhd_part,setup_slack_ns,0.018082
nfhd_part,synth_cells,34323
nfhd_part,timed_endpoints,21730
nfhd_part,wire_length_um,278251
nfhd_top,bench_cycles,50899
nfhd_top,bench_input_beats_config,119
nfhd_top,bench_input_beats_discarded,304
nfhd_top,bench_input_beats_iq,780
nfhd_top,bench_input_cycles_config,272
nfhd_top,bench_input_cycles_discarded,342
nfhd_top,bench_input_cycles_iq,871
nfhd_top,bench_latency_cycles,20
nfhd_top,bench_latency_rx_cycles,23.9
nfhd_top,bench_samples_per_cycle,4.264
nfhd_top,bench_stopped_port_samples_per_cycle,2.986
nfhd_top,cell_area_um2,10689.3
nfhd_top,core_area_um2,122649
nfhd_top,die_area_um2,122649
nfhd_top,excepted_endpoints,20031
nfhd_top,exceptions,14
nfhd_top,hold_slack_ns,0.001734
nfhd_top,max_delays_ns,3.449
nfhd_top,period_ns,0.889
nfhd_top,power_mw,312.544
nfhd_top,setup_slack_ns,0.006138
nfhd_top,synth_cells,48234
nfhd_top,timed_endpoints,49665
nfhd_top,wire_length_um,707417

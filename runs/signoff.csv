name,figure,value
analog_weights,bench_beam_latency_cycles,9
analog_weights,bench_cycles,36985
analog_weights,bench_lane_interval_cycles,2120
analog_weights,bench_partial_turnaround_cycles,31208
analog_weights,bench_turnaround_cycles,31208
analog_weights,bench_turnaround_grouped_cycles,31208
analog_weights,bench_turnaround_stride2_cycles,31208
analog_weights,bench_turnaround_stride4_cycles,31208
analog_weights,cell_area_um2,2368.81
analog_weights,core_area_um2,10815.4
analog_weights,die_area_um2,11272.5
analog_weights,excepted_endpoints,0
analog_weights,exceptions,2
analog_weights,hold_slack_ns,0.010049
analog_weights,period_ns,1.01725
analog_weights,power_mw,25.6912
analog_weights,setup_slack_ns,0.013092
analog_weights,synth_cells,10789
analog_weights,timed_endpoints,14860
analog_weights,wire_length_um,96571.3
bfw_top_A0,bench_beam_latency_cycles,9
bfw_top_A0,bench_cycles,36985
bfw_top_A0,bench_lane_interval_cycles,2120
bfw_top_A0,bench_turnaround_cycles,31208
bfw_top_A0,bench_turnaround_grouped_cycles,31208
bfw_top_A0,bench_turnaround_stride2_cycles,31208
bfw_top_A0,bench_turnaround_stride4_cycles,31208
bfw_top_A0,cell_area_um2,2424.41
bfw_top_A0,core_area_um2,129955
bfw_top_A0,die_area_um2,131778
bfw_top_A0,excepted_endpoints,36
bfw_top_A0,exceptions,8
bfw_top_A0,hold_slack_ns,0.010483
bfw_top_A0,max_delays_ns,1.01725
bfw_top_A0,period_ns,1.01725
bfw_top_A0,power_mw,132.151
bfw_top_A0,setup_slack_ns,0.019318
bfw_top_A0,synth_cells,13425
bfw_top_A0,timed_endpoints,13847
bfw_top_A0,wire_length_um,191148
bfw_top_B0,bench_beam_latency_cycles,9
bfw_top_B0,bench_cycles,36985
bfw_top_B0,bench_lane_interval_cycles,2120
bfw_top_B0,bench_turnaround_cycles,31208
bfw_top_B0,bench_turnaround_grouped_cycles,31208
bfw_top_B0,bench_turnaround_stride2_cycles,31208
bfw_top_B0,bench_turnaround_stride4_cycles,31208
bfw_top_B0,cell_area_um2,2419.46
bfw_top_B0,core_area_um2,123410
bfw_top_B0,die_area_um2,125189
bfw_top_B0,excepted_endpoints,36
bfw_top_B0,exceptions,8
bfw_top_B0,hold_slack_ns,0.009998
bfw_top_B0,max_delays_ns,1.01725
bfw_top_B0,period_ns,1.01725
bfw_top_B0,power_mw,132.325
bfw_top_B0,setup_slack_ns,0.030098
bfw_top_B0,synth_cells,13425
bfw_top_B0,timed_endpoints,13847
bfw_top_B0,wire_length_um,190697
bfw_top_eco_A0,bench_beam_latency_cycles,9
bfw_top_eco_A0,bench_cycles,36985
bfw_top_eco_A0,bench_lane_interval_cycles,2120
bfw_top_eco_A0,bench_partial_turnaround_cycles,31208
bfw_top_eco_A0,bench_turnaround_cycles,31208
bfw_top_eco_A0,bench_turnaround_grouped_cycles,31208
bfw_top_eco_A0,bench_turnaround_stride2_cycles,31208
bfw_top_eco_A0,bench_turnaround_stride4_cycles,31208
bfw_top_eco_A0,cell_area_um2,2389.92
bfw_top_eco_A0,core_area_um2,129955
bfw_top_eco_A0,die_area_um2,131778
bfw_top_eco_A0,excepted_endpoints,36
bfw_top_eco_A0,exceptions,8
bfw_top_eco_A0,hold_slack_ns,0.010456
bfw_top_eco_A0,max_delays_ns,1.01725
bfw_top_eco_A0,period_ns,1.01725
bfw_top_eco_A0,power_mw,132.551
bfw_top_eco_A0,setup_slack_ns,0.028408
bfw_top_eco_A0,synth_cells,13282
bfw_top_eco_A0,timed_endpoints,13607
bfw_top_eco_A0,wire_length_um,172731
bfw_top_eco_B0,bench_beam_latency_cycles,9
bfw_top_eco_B0,bench_cycles,36985
bfw_top_eco_B0,bench_lane_interval_cycles,2120
bfw_top_eco_B0,bench_partial_turnaround_cycles,31208
bfw_top_eco_B0,bench_turnaround_cycles,31208
bfw_top_eco_B0,bench_turnaround_grouped_cycles,31208
bfw_top_eco_B0,bench_turnaround_stride2_cycles,31208
bfw_top_eco_B0,bench_turnaround_stride4_cycles,31208
bfw_top_eco_B0,cell_area_um2,2383.44
bfw_top_eco_B0,core_area_um2,123410
bfw_top_eco_B0,die_area_um2,125189
bfw_top_eco_B0,excepted_endpoints,36
bfw_top_eco_B0,exceptions,8
bfw_top_eco_B0,hold_slack_ns,0.010572
bfw_top_eco_B0,max_delays_ns,1.01725
bfw_top_eco_B0,period_ns,1.01725
bfw_top_eco_B0,power_mw,132.393
bfw_top_eco_B0,setup_slack_ns,0.031102
bfw_top_eco_B0,synth_cells,13282
bfw_top_eco_B0,timed_endpoints,13607
bfw_top_eco_B0,wire_length_um,173560
inversion_lane,bench_beam_latency_cycles,9
inversion_lane,bench_cycles,36985
inversion_lane,bench_lane_interval_cycles,2120
inversion_lane,bench_partial_turnaround_cycles,31208
inversion_lane,bench_turnaround_cycles,31208
inversion_lane,bench_turnaround_grouped_cycles,31208
inversion_lane,bench_turnaround_stride2_cycles,31208
inversion_lane,bench_turnaround_stride4_cycles,31208
inversion_lane,cell_area_um2,8090.88
inversion_lane,core_area_um2,17761.9
inversion_lane,die_area_um2,18428
inversion_lane,excepted_endpoints,0
inversion_lane,exceptions,2
inversion_lane,hold_slack_ns,0.00344
inversion_lane,period_ns,1.01725
inversion_lane,power_mw,24.871
inversion_lane,setup_slack_ns,0.003428
inversion_lane,synth_cells,44838
inversion_lane,timed_endpoints,38164
inversion_lane,wire_length_um,328681

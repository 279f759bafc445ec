name,figure,value
analog_weights,bench_beam_latency_cycles,9
analog_weights,bench_cycles,36985
analog_weights,bench_turnaround_cycles,31208
analog_weights,bench_turnaround_grouped_cycles,31208
analog_weights,bench_turnaround_stride2_cycles,31208
analog_weights,bench_turnaround_stride4_cycles,31208
analog_weights,cell_area_um2,2248.21
analog_weights,core_area_um2,10461.4
analog_weights,die_area_um2,10910.2
analog_weights,excepted_endpoints,0
analog_weights,exceptions,2
analog_weights,hold_slack_ns,0.007989
analog_weights,period_ns,1.01725
analog_weights,power_mw,25.671
analog_weights,setup_slack_ns,-0.014039
analog_weights,synth_cells,10789
analog_weights,timed_endpoints,14860
analog_weights,wire_length_um,93390.4
inversion_lane,bench_beam_latency_cycles,9
inversion_lane,bench_cycles,36985
inversion_lane,bench_turnaround_cycles,31208
inversion_lane,bench_turnaround_grouped_cycles,31208
inversion_lane,bench_turnaround_stride2_cycles,31208
inversion_lane,bench_turnaround_stride4_cycles,31208
inversion_lane,cell_area_um2,7935.12
inversion_lane,core_area_um2,17678
inversion_lane,die_area_um2,18341.6
inversion_lane,excepted_endpoints,0
inversion_lane,exceptions,2
inversion_lane,hold_slack_ns,-0.014042
inversion_lane,period_ns,1.01725
inversion_lane,power_mw,24.8438
inversion_lane,setup_slack_ns,0.033098
inversion_lane,synth_cells,44627
inversion_lane,timed_endpoints,38072
inversion_lane,wire_length_um,331119

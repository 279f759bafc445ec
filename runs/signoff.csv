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

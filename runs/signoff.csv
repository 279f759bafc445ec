name,figure,value
inversion_lane,bench_beam_latency_cycles,9.0
inversion_lane,bench_cycles,36985.0
inversion_lane,bench_turnaround_cycles,31208.0
inversion_lane,bench_turnaround_grouped_cycles,31208.0
inversion_lane,bench_turnaround_stride2_cycles,31208.0
inversion_lane,bench_turnaround_stride4_cycles,31208.0
inversion_lane,cell_area_um2,8023.54896
inversion_lane,core_area_um2,17677.9584
inversion_lane,die_area_um2,18341.64
inversion_lane,excepted_endpoints,0
inversion_lane,exceptions,2
inversion_lane,hold_slack_ns,-0.003874
inversion_lane,period_ns,1.01725
inversion_lane,power_mw,24.849292348196638
inversion_lane,setup_slack_ns,0.03013
inversion_lane,synth_cells,44627
inversion_lane,timed_endpoints,38072
inversion_lane,wire_length_um,332313.088
analog_weights,bench_beam_latency_cycles,9.0
analog_weights,bench_cycles,36985.0
analog_weights,bench_turnaround_cycles,31208.0
analog_weights,bench_turnaround_grouped_cycles,31208.0
analog_weights,bench_turnaround_stride2_cycles,31208.0
analog_weights,bench_turnaround_stride4_cycles,31208.0
analog_weights,cell_area_um2,2258.38368
analog_weights,core_area_um2,10461.38328
analog_weights,die_area_um2,10910.214
analog_weights,excepted_endpoints,0
analog_weights,exceptions,2
analog_weights,hold_slack_ns,0.008693
analog_weights,period_ns,1.01725
analog_weights,power_mw,25.672626013404734
analog_weights,setup_slack_ns,0.001091
analog_weights,synth_cells,10789
analog_weights,timed_endpoints,14860
analog_weights,wire_length_um,93478.15
bfw_top_A0,bench_beam_latency_cycles,9.0
bfw_top_A0,bench_cycles,36985.0
bfw_top_A0,bench_turnaround_cycles,31208.0
bfw_top_A0,bench_turnaround_grouped_cycles,31208.0
bfw_top_A0,bench_turnaround_stride2_cycles,31208.0
bfw_top_A0,bench_turnaround_stride4_cycles,31208.0
bfw_top_A0,cell_area_um2,2287.93734
bfw_top_A0,core_area_um2,129954.98088
bfw_top_A0,die_area_um2,131777.71416
bfw_top_A0,excepted_endpoints,36
bfw_top_A0,exceptions,11
bfw_top_A0,hold_slack_ns,0.005074
bfw_top_A0,period_ns,1.01725
bfw_top_A0,power_mw,132.42063942192155
bfw_top_A0,setup_slack_ns,-0.007952
bfw_top_A0,synth_cells,13320
bfw_top_A0,timed_endpoints,13451
bfw_top_A0,wire_length_um,188833.966
bfw_top_B0,bench_beam_latency_cycles,9.0
bfw_top_B0,bench_cycles,36985.0
bfw_top_B0,bench_turnaround_cycles,31208.0
bfw_top_B0,bench_turnaround_grouped_cycles,31208.0
bfw_top_B0,bench_turnaround_stride2_cycles,31208.0
bfw_top_B0,bench_turnaround_stride4_cycles,31208.0
bfw_top_B0,cell_area_um2,2293.22988
bfw_top_B0,core_area_um2,123410.48544
bfw_top_B0,die_area_um2,125188.725528
bfw_top_B0,excepted_endpoints,36
bfw_top_B0,exceptions,8
bfw_top_B0,hold_slack_ns,0.006658
bfw_top_B0,period_ns,1.01725
bfw_top_B0,power_mw,132.17666958440773
bfw_top_B0,setup_slack_ns,-0.08951
bfw_top_B0,synth_cells,13261
bfw_top_B0,timed_endpoints,13315
bfw_top_B0,wire_length_um,194556.797

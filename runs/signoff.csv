name,figure,value
inversion_lane,all_levels_cells,41312
inversion_lane,bench_beam_latency_cycles,9.0
inversion_lane,bench_cycles,36985.0
inversion_lane,bench_max_beam_latency_cycles,9.0
inversion_lane,bench_max_cycles,102495.0
inversion_lane,bench_max_turnaround_cycles,31208.0
inversion_lane,bench_max_turnaround_grouped_cycles,31208.0
inversion_lane,bench_max_turnaround_stride2_cycles,31208.0
inversion_lane,bench_max_turnaround_stride4_cycles,31208.0
inversion_lane,bench_min_beam_latency_cycles,9.0
inversion_lane,bench_min_cycles,6015.0
inversion_lane,bench_min_turnaround_cycles,31208.0
inversion_lane,bench_min_turnaround_grouped_cycles,31208.0
inversion_lane,bench_min_turnaround_stride2_cycles,31208.0
inversion_lane,bench_min_turnaround_stride4_cycles,31208.0
inversion_lane,bench_turnaround_cycles,31208.0
inversion_lane,bench_turnaround_grouped_cycles,31208.0
inversion_lane,bench_turnaround_stride2_cycles,31208.0
inversion_lane,bench_turnaround_stride4_cycles,31208.0
inversion_lane,branches_percent,97.58454106280193
inversion_lane,cell_area_um2,8023.54896
inversion_lane,clock_arrival_clk_func_FF_ns,0.21714872573156246
inversion_lane,clock_arrival_clk_func_SS_ns,0.35444549616672066
inversion_lane,clock_arrival_clk_func_TT_ns,0.2656519994601015
inversion_lane,clock_arrival_clk_shift_FF_ns,0.21714872573156246
inversion_lane,clock_arrival_clk_shift_SS_ns,0.35444549616672066
inversion_lane,clock_arrival_clk_shift_TT_ns,0.2656519994601015
inversion_lane,clock_latency_ns,0.35444549616672066
inversion_lane,clock_power_mw,3.5962602948528266
inversion_lane,clock_skew_ns,0.057765999999999984
inversion_lane,clock_slew_ps,42.29
inversion_lane,combinational_power_mw,5.457152740642496
inversion_lane,control_mutants_percent,95.0
inversion_lane,core_area_um2,17677.9584
inversion_lane,core_height_um,227.34
inversion_lane,core_width_um,77.76
inversion_lane,crossings,0
inversion_lane,die_area_um2,18341.64
inversion_lane,die_height_um,229.5
inversion_lane,die_width_um,79.92
inversion_lane,drc_stock_markers,15585
inversion_lane,drc_violations,0
inversion_lane,excepted_endpoints,0
inversion_lane,exceptions,2
inversion_lane,hold_slack_func_FF_ns,-0.003874
inversion_lane,hold_slack_func_SS_ns,0.02332
inversion_lane,hold_slack_func_TT_ns,0.010389
inversion_lane,hold_slack_ns,-0.003874
inversion_lane,hold_slack_shift_FF_ns,-0.003874
inversion_lane,hold_slack_shift_SS_ns,0.02332
inversion_lane,hold_slack_shift_TT_ns,0.010389
inversion_lane,internal_power_mw,13.545481500277182
inversion_lane,ir_drop_mv,2.9599999999999627
inversion_lane,ir_drop_pct,0.42285714285713755
inversion_lane,leakage_power_mw,0.34240015066046897
inversion_lane,lines_percent,98.51301115241635
inversion_lane,logic_cells,41312
inversion_lane,macro_area_um2,2808.96
inversion_lane,macro_power_mw,11.54701080545783
inversion_lane,mutants_percent,93.33333333333333
inversion_lane,pad_power_mw,0.0
inversion_lane,period_clk_ns,1.01725
inversion_lane,period_ns,1.01725
inversion_lane,placed_cells,52792
inversion_lane,port_skew_ns,0.037130503833279316
inversion_lane,power_mw,24.849292348196638
inversion_lane,registers,9261
inversion_lane,router_violations,0
inversion_lane,rtl_simulation_s,12.645999999999999
inversion_lane,sequential_power_mw,4.248868507243486
inversion_lane,setup_slack_func_FF_ns,0.157757
inversion_lane,setup_slack_func_SS_ns,0.03013
inversion_lane,setup_slack_func_TT_ns,0.120013
inversion_lane,setup_slack_ns,0.03013
inversion_lane,setup_slack_shift_FF_ns,7.750506
inversion_lane,setup_slack_shift_SS_ns,7.62288
inversion_lane,setup_slack_shift_TT_ns,7.712763
inversion_lane,switching_power_mw,4.961410791320054
inversion_lane,synth_cells,44627
inversion_lane,timed_endpoints,38072
inversion_lane,utilisation_pct,61.97136746288531
inversion_lane,vias,552783
inversion_lane,wire_capacitance_FF_pf,54.66781539336026
inversion_lane,wire_capacitance_SS_pf,54.66781539336026
inversion_lane,wire_capacitance_TT_pf,54.66781539336026
inversion_lane,wire_length_M1_um,0.0
inversion_lane,wire_length_M2_um,69029.082
inversion_lane,wire_length_M3_um,168060.015
inversion_lane,wire_length_M4_um,38422.071
inversion_lane,wire_length_M5_um,48322.096
inversion_lane,wire_length_M6_um,8479.824
inversion_lane,wire_length_M7_um,0.0
inversion_lane,wire_length_M8_um,0.0
inversion_lane,wire_length_M9_um,0.0
inversion_lane,wire_length_Pad_um,0.0
inversion_lane,wire_length_um,332313.088
inversion_lane,workload_energy_nj,935.612509615817
inversion_lane,workload_ns,37651.475
analog_weights,all_levels_cells,10225
analog_weights,bench_beam_latency_cycles,9.0
analog_weights,bench_cycles,36985.0
analog_weights,bench_max_beam_latency_cycles,9.0
analog_weights,bench_max_cycles,102495.0
analog_weights,bench_max_turnaround_cycles,31208.0
analog_weights,bench_max_turnaround_grouped_cycles,31208.0
analog_weights,bench_max_turnaround_stride2_cycles,31208.0
analog_weights,bench_max_turnaround_stride4_cycles,31208.0
analog_weights,bench_min_beam_latency_cycles,9.0
analog_weights,bench_min_cycles,6015.0
analog_weights,bench_min_turnaround_cycles,31208.0
analog_weights,bench_min_turnaround_grouped_cycles,31208.0
analog_weights,bench_min_turnaround_stride2_cycles,31208.0
analog_weights,bench_min_turnaround_stride4_cycles,31208.0
analog_weights,bench_turnaround_cycles,31208.0
analog_weights,bench_turnaround_grouped_cycles,31208.0
analog_weights,bench_turnaround_stride2_cycles,31208.0
analog_weights,bench_turnaround_stride4_cycles,31208.0
analog_weights,branches_percent,98.63013698630137
analog_weights,cell_area_um2,2258.38368
analog_weights,clock_arrival_clk_func_FF_ns,0.18041399233128835
analog_weights,clock_arrival_clk_func_SS_ns,0.31113908957055214
analog_weights,clock_arrival_clk_func_TT_ns,0.22693508343558283
analog_weights,clock_arrival_clk_shift_FF_ns,0.18041399233128835
analog_weights,clock_arrival_clk_shift_SS_ns,0.31113908957055214
analog_weights,clock_arrival_clk_shift_TT_ns,0.22693508343558283
analog_weights,clock_latency_ns,0.31113908957055214
analog_weights,clock_power_mw,1.122385090489314
analog_weights,clock_skew_ns,0.071268
analog_weights,clock_slew_ps,48.355000000000004
analog_weights,combinational_power_mw,0.4567041506775222
analog_weights,control_mutants_percent,100.0
analog_weights,core_area_um2,10461.38328
analog_weights,core_height_um,92.34
analog_weights,core_width_um,113.292
analog_weights,crossings,0
analog_weights,die_area_um2,10910.214
analog_weights,die_height_um,94.5
analog_weights,die_width_um,115.452
analog_weights,drc_stock_markers,11421
analog_weights,drc_violations,0
analog_weights,excepted_endpoints,0
analog_weights,exceptions,2
analog_weights,hold_slack_func_FF_ns,0.008693
analog_weights,hold_slack_func_SS_ns,0.013539
analog_weights,hold_slack_func_TT_ns,0.010931
analog_weights,hold_slack_ns,0.008693
analog_weights,hold_slack_shift_FF_ns,0.008693
analog_weights,hold_slack_shift_SS_ns,0.013539
analog_weights,hold_slack_shift_TT_ns,0.010931
analog_weights,internal_power_mw,12.29620501853141
analog_weights,ir_drop_mv,2.74299999999994
analog_weights,ir_drop_pct,0.3918571428571343
analog_weights,leakage_power_mw,0.5423487751681213
analog_weights,lines_percent,100.0
analog_weights,logic_cells,10225
analog_weights,macro_area_um2,5769.54
analog_weights,macro_power_mw,23.122218798846006
analog_weights,mutants_percent,96.66666666666667
analog_weights,pad_power_mw,0.0
analog_weights,period_clk_ns,1.01725
analog_weights,period_ns,1.01725
analog_weights,placed_cells,14143
analog_weights,port_skew_ns,0.016658089570552148
analog_weights,power_mw,25.672626013404734
analog_weights,registers,3260
analog_weights,router_violations,0
analog_weights,rtl_simulation_s,11.760999999999997
analog_weights,sequential_power_mw,0.9713179733918942
analog_weights,setup_slack_func_FF_ns,0.169836
analog_weights,setup_slack_func_SS_ns,0.001091
analog_weights,setup_slack_func_TT_ns,0.109393
analog_weights,setup_slack_ns,0.001091
analog_weights,setup_slack_shift_FF_ns,7.762587
analog_weights,setup_slack_shift_SS_ns,7.59384
analog_weights,setup_slack_shift_TT_ns,7.702145
analog_weights,switching_power_mw,0.8340724857622502
analog_weights,synth_cells,10789
analog_weights,timed_endpoints,14860
analog_weights,utilisation_pct,77.17124766314842
analog_weights,vias,134298
analog_weights,wire_capacitance_FF_pf,15.038273249330036
analog_weights,wire_capacitance_SS_pf,15.038273249330036
analog_weights,wire_capacitance_TT_pf,15.038273249330036
analog_weights,wire_length_M1_um,0.0
analog_weights,wire_length_M2_um,21352.86
analog_weights,wire_length_M3_um,37384.368
analog_weights,wire_length_M4_um,16762.602
analog_weights,wire_length_M5_um,6309.808
analog_weights,wire_length_M6_um,11668.512
analog_weights,wire_length_M7_um,0.0
analog_weights,wire_length_M8_um,0.0
analog_weights,wire_length_M9_um,0.0
analog_weights,wire_length_Pad_um,0.0
analog_weights,wire_length_um,93478.15
analog_weights,workload_energy_nj,966.612236528058
analog_weights,workload_ns,37651.475
bfw_top_A0,all_levels_cells,187647
bfw_top_A0,bench_beam_latency_cycles,9.0
bfw_top_A0,bench_cycles,36985.0
bfw_top_A0,bench_max_beam_latency_cycles,9.0
bfw_top_A0,bench_max_cycles,102495.0
bfw_top_A0,bench_max_turnaround_cycles,31208.0
bfw_top_A0,bench_max_turnaround_grouped_cycles,31208.0
bfw_top_A0,bench_max_turnaround_stride2_cycles,31208.0
bfw_top_A0,bench_max_turnaround_stride4_cycles,31208.0
bfw_top_A0,bench_min_beam_latency_cycles,9.0
bfw_top_A0,bench_min_cycles,6015.0
bfw_top_A0,bench_min_turnaround_cycles,31208.0
bfw_top_A0,bench_min_turnaround_grouped_cycles,31208.0
bfw_top_A0,bench_min_turnaround_stride2_cycles,31208.0
bfw_top_A0,bench_min_turnaround_stride4_cycles,31208.0
bfw_top_A0,bench_turnaround_cycles,31208.0
bfw_top_A0,bench_turnaround_grouped_cycles,31208.0
bfw_top_A0,bench_turnaround_stride2_cycles,31208.0
bfw_top_A0,bench_turnaround_stride4_cycles,31208.0
bfw_top_A0,branches_percent,98.10771470160117
bfw_top_A0,cell_area_um2,2287.93734
bfw_top_A0,clock_arrival_aclk_func_FF_ns,0.5039940804597701
bfw_top_A0,clock_arrival_aclk_func_SS_ns,0.8468607298850575
bfw_top_A0,clock_arrival_aclk_func_TT_ns,0.631511040229885
bfw_top_A0,clock_arrival_aclk_shift_FF_ns,0.5039940804597701
bfw_top_A0,clock_arrival_aclk_shift_SS_ns,0.8468607298850575
bfw_top_A0,clock_arrival_aclk_shift_TT_ns,0.631511040229885
bfw_top_A0,clock_arrival_clk_func_FF_ns,0.490724311001142
bfw_top_A0,clock_arrival_clk_func_SS_ns,0.8251160133231823
bfw_top_A0,clock_arrival_clk_func_TT_ns,0.6146089984773506
bfw_top_A0,clock_arrival_clk_shift_FF_ns,0.490724311001142
bfw_top_A0,clock_arrival_clk_shift_SS_ns,0.8251160133231823
bfw_top_A0,clock_arrival_clk_shift_TT_ns,0.6146089984773506
bfw_top_A0,clock_latency_ns,0.8468607298850575
bfw_top_A0,clock_power_mw,3.7397388539375243
bfw_top_A0,clock_skew_ns,0.06559499999999996
bfw_top_A0,clock_slew_ps,38.379999999999995
bfw_top_A0,combinational_power_mw,0.25892911999200674
bfw_top_A0,control_mutants_percent,85.0
bfw_top_A0,core_area_um2,129954.98088
bfw_top_A0,core_height_um,638.01
bfw_top_A0,core_width_um,203.688
bfw_top_A0,crossings,24
bfw_top_A0,die_area_um2,131777.71416
bfw_top_A0,die_height_um,640.17
bfw_top_A0,die_width_um,205.848
bfw_top_A0,drc_stock_markers,249784
bfw_top_A0,drc_violations,0
bfw_top_A0,excepted_endpoints,36
bfw_top_A0,exceptions,11
bfw_top_A0,hold_slack_func_FF_ns,0.005074
bfw_top_A0,hold_slack_func_SS_ns,0.013584
bfw_top_A0,hold_slack_func_TT_ns,0.010962
bfw_top_A0,hold_slack_ns,0.005074
bfw_top_A0,hold_slack_shift_FF_ns,0.005074
bfw_top_A0,hold_slack_shift_SS_ns,0.013584
bfw_top_A0,hold_slack_shift_TT_ns,0.010962
bfw_top_A0,internal_power_mw,5.554729179883743
bfw_top_A0,ir_drop_mv,9.065
bfw_top_A0,ir_drop_pct,1.2950000000000002
bfw_top_A0,leakage_power_mw,0.021950887512517434
bfw_top_A0,lines_percent,98.92408846383742
bfw_top_A0,logic_cells,12174
bfw_top_A0,macro_area_um2,84276.774
bfw_top_A0,macro_power_mw,125.06979540619129
bfw_top_A0,max_delays_ns,1.01725
bfw_top_A0,mutants_percent,100.0
bfw_top_A0,pad_power_mw,0.0
bfw_top_A0,period_aclk_ns,2.0345
bfw_top_A0,period_clk_ns,1.01725
bfw_top_A0,period_ns,1.01725
bfw_top_A0,placed_cells,15602
bfw_top_A0,port_skew_ns,0.0362640133231823
bfw_top_A0,power_mw,132.42063942192155
bfw_top_A0,registers,2801
bfw_top_A0,router_violations,0
bfw_top_A0,rtl_simulation_s,16.682
bfw_top_A0,sequential_power_mw,3.352176041801158
bfw_top_A0,setup_slack_func_FF_ns,0.161729
bfw_top_A0,setup_slack_func_SS_ns,-0.007952
bfw_top_A0,setup_slack_func_TT_ns,0.097332
bfw_top_A0,setup_slack_ns,-0.007952
bfw_top_A0,setup_slack_shift_FF_ns,7.390693
bfw_top_A0,setup_slack_shift_SS_ns,7.196988
bfw_top_A0,setup_slack_shift_TT_ns,7.319083
bfw_top_A0,switching_power_mw,1.7741640541908992
bfw_top_A0,synth_cells,13320
bfw_top_A0,timed_endpoints,13451
bfw_top_A0,utilisation_pct,66.95475133834671
bfw_top_A0,vias,157082
bfw_top_A0,wire_capacitance_FF_pf,30.23485249448007
bfw_top_A0,wire_capacitance_SS_pf,30.23485249448007
bfw_top_A0,wire_capacitance_TT_pf,30.23485249448007
bfw_top_A0,wire_length_M1_um,0.0
bfw_top_A0,wire_length_M2_um,38638.26
bfw_top_A0,wire_length_M3_um,74519.511
bfw_top_A0,wire_length_M4_um,35206.647
bfw_top_A0,wire_length_M5_um,22610.82
bfw_top_A0,wire_length_M6_um,16688.232
bfw_top_A0,wire_length_M7_um,1170.496
bfw_top_A0,wire_length_M8_um,0.0
bfw_top_A0,wire_length_M9_um,0.0
bfw_top_A0,wire_length_Pad_um,0.0
bfw_top_A0,wire_length_um,188833.966
bfw_top_A0,workload_energy_nj,4985.832394678494
bfw_top_A0,workload_ns,37651.475
bfw_top_B0,all_levels_cells,187567
bfw_top_B0,bench_beam_latency_cycles,9.0
bfw_top_B0,bench_cycles,36985.0
bfw_top_B0,bench_max_beam_latency_cycles,9.0
bfw_top_B0,bench_max_cycles,102495.0
bfw_top_B0,bench_max_turnaround_cycles,31208.0
bfw_top_B0,bench_max_turnaround_grouped_cycles,31208.0
bfw_top_B0,bench_max_turnaround_stride2_cycles,31208.0
bfw_top_B0,bench_max_turnaround_stride4_cycles,31208.0
bfw_top_B0,bench_min_beam_latency_cycles,9.0
bfw_top_B0,bench_min_cycles,6015.0
bfw_top_B0,bench_min_turnaround_cycles,31208.0
bfw_top_B0,bench_min_turnaround_grouped_cycles,31208.0
bfw_top_B0,bench_min_turnaround_stride2_cycles,31208.0
bfw_top_B0,bench_min_turnaround_stride4_cycles,31208.0
bfw_top_B0,bench_turnaround_cycles,31208.0
bfw_top_B0,bench_turnaround_grouped_cycles,31208.0
bfw_top_B0,bench_turnaround_stride2_cycles,31208.0
bfw_top_B0,bench_turnaround_stride4_cycles,31208.0
bfw_top_B0,branches_percent,98.24817518248175
bfw_top_B0,cell_area_um2,2293.22988
bfw_top_B0,clock_arrival_aclk_func_FF_ns,0.4815217183908046
bfw_top_B0,clock_arrival_aclk_func_SS_ns,0.8107025689655173
bfw_top_B0,clock_arrival_aclk_func_TT_ns,0.6042039770114942
bfw_top_B0,clock_arrival_aclk_shift_FF_ns,0.4815217183908046
bfw_top_B0,clock_arrival_aclk_shift_SS_ns,0.8107025689655173
bfw_top_B0,clock_arrival_aclk_shift_TT_ns,0.6042039770114942
bfw_top_B0,clock_arrival_clk_func_FF_ns,0.4684297921326649
bfw_top_B0,clock_arrival_clk_func_SS_ns,0.7911493409178557
bfw_top_B0,clock_arrival_clk_func_TT_ns,0.5881809888160432
bfw_top_B0,clock_arrival_clk_shift_FF_ns,0.4684297921326649
bfw_top_B0,clock_arrival_clk_shift_SS_ns,0.7911493409178557
bfw_top_B0,clock_arrival_clk_shift_TT_ns,0.5881809888160432
bfw_top_B0,clock_latency_ns,0.8107025689655173
bfw_top_B0,clock_power_mw,3.5478670819628633
bfw_top_B0,clock_skew_ns,0.04026099999999999
bfw_top_B0,clock_slew_ps,36.56
bfw_top_B0,combinational_power_mw,0.26784649454358117
bfw_top_B0,control_mutants_percent,85.0
bfw_top_B0,core_area_um2,123410.48544
bfw_top_B0,core_height_um,605.88
bfw_top_B0,core_width_um,203.688
bfw_top_B0,crossings,24
bfw_top_B0,die_area_um2,125188.725528
bfw_top_B0,die_height_um,608.161
bfw_top_B0,die_width_um,205.848
bfw_top_B0,drc_stock_markers,237312
bfw_top_B0,drc_violations,0
bfw_top_B0,excepted_endpoints,36
bfw_top_B0,exceptions,8
bfw_top_B0,hold_slack_func_FF_ns,0.006658
bfw_top_B0,hold_slack_func_SS_ns,0.022361
bfw_top_B0,hold_slack_func_TT_ns,0.012518
bfw_top_B0,hold_slack_ns,0.006658
bfw_top_B0,hold_slack_shift_FF_ns,0.006658
bfw_top_B0,hold_slack_shift_SS_ns,0.022361
bfw_top_B0,hold_slack_shift_TT_ns,0.012518
bfw_top_B0,internal_power_mw,5.369856373571949
bfw_top_B0,ir_drop_mv,15.886999999999999
bfw_top_B0,ir_drop_pct,2.2695714285714286
bfw_top_B0,leakage_power_mw,0.02434710746483594
bfw_top_B0,lines_percent,99.03961584633853
bfw_top_B0,logic_cells,12094
bfw_top_B0,macro_area_um2,84276.774
bfw_top_B0,macro_power_mw,125.04768702547733
bfw_top_B0,max_delays_ns,1.01725
bfw_top_B0,mutants_percent,100.0
bfw_top_B0,pad_power_mw,0.0
bfw_top_B0,period_aclk_ns,2.0345
bfw_top_B0,period_clk_ns,1.01725
bfw_top_B0,period_ns,1.01725
bfw_top_B0,placed_cells,15537
bfw_top_B0,port_skew_ns,0.020758340917855667
bfw_top_B0,power_mw,132.17666958440773
bfw_top_B0,registers,2767
bfw_top_B0,router_violations,0
bfw_top_B0,rtl_simulation_s,20.451999999999998
bfw_top_B0,sequential_power_mw,3.3132689824242334
bfw_top_B0,setup_slack_func_FF_ns,0.18209
bfw_top_B0,setup_slack_func_SS_ns,-0.08951
bfw_top_B0,setup_slack_func_TT_ns,0.098775
bfw_top_B0,setup_slack_ns,-0.08951
bfw_top_B0,setup_slack_shift_FF_ns,7.331842
bfw_top_B0,setup_slack_shift_SS_ns,7.140696
bfw_top_B0,setup_slack_shift_TT_ns,7.261619
bfw_top_B0,switching_power_mw,1.7347792012899952
bfw_top_B0,synth_cells,13261
bfw_top_B0,timed_endpoints,13315
bfw_top_B0,utilisation_pct,70.48155278692988
bfw_top_B0,vias,158233
bfw_top_B0,wire_capacitance_FF_pf,31.070652886730052
bfw_top_B0,wire_capacitance_SS_pf,31.070652886730052
bfw_top_B0,wire_capacitance_TT_pf,31.070652886730052
bfw_top_B0,wire_length_M1_um,0.0
bfw_top_B0,wire_length_M2_um,41835.654
bfw_top_B0,wire_length_M3_um,78916.605
bfw_top_B0,wire_length_M4_um,35875.386
bfw_top_B0,wire_length_M5_um,22670.308
bfw_top_B0,wire_length_M6_um,14050.844
bfw_top_B0,wire_length_M7_um,1208.0
bfw_top_B0,wire_length_M8_um,0.0
bfw_top_B0,wire_length_M9_um,0.0
bfw_top_B0,wire_length_Pad_um,0.0
bfw_top_B0,wire_length_um,194556.797
bfw_top_B0,workload_energy_nj,4976.646570440588
bfw_top_B0,workload_ns,37651.475

run,level,rtl commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC markers,standard-cell area (um2),record
lane-1,inversion_lane,ddf0bf9,placement,-239.3,-19618,,,,3558.3 (synthesis),lane_placement.rst
lane-2,inversion_lane,ddf0bf9,placement,-12.1,-19.5,+16.1,,,3913.4 (synthesis),lane_placement.rst
lane-3,inversion_lane,6d47754,placement,+24.0,0,+11.2,,,6212.2 (synthesis),lane_placement.rst
lane-4,inversion_lane,6d47754,clock tree and repair,+6.2,0,+2.2,,,7961.9,flow_notes.md
analog-1,analog_weights,638c38d,placement,+3.2,0,+13.6,,,1386.7 (synthesis),flow_notes.md
analog-3,analog_weights,638c38d,placement,+99.0,0,+11.9,,,1508.2 (synthesis),flow_notes.md
analog-4,analog_weights,a550ee7,clock tree and repair,-4.4,-9.3,-51.4,,,2251.9,flow_notes.md
analog-5,analog_weights,a550ee7,global route,-4.1,,-24.1,0,,2251.9,flow_notes.md
analog-6,analog_weights,a550ee7,GDS and signoff run,-5.3,-9.1,-13.7,0,0 (router); drc 0 judged,2213.6,analog_signoff.rst
top-a0-1,bfw_top A0,588b21a,placement,-27.0,-127,+20.2,,,1786.8 (synthesis),flow_notes.md
top-b0-1,bfw_top B0,588b21a,placement,-73.8,-1084,+20.3,,,1786.8 (synthesis),flow_notes.md
analog-7,analog_weights,6930385,GDS and signoff run after ECO,-14.0,-14.0,+8.0,0,0 (router); drc passes,2293.5,first_full_pass.rst
lane-5,inversion_lane,6930385,GDS and signoff run,+14.3 (flow),0,-21.7 (flow; scan_en to SE),0,0 (router),8057.9,first_full_pass.rst
top-a0-2,bfw_top A0,6930385,global route; detailed route stopped (DRT-0073),-121.8 (flow),-9730.3,-137.2,0,,2979.0,first_full_pass.rst
top-b0-2,bfw_top B0,6930385,global route; detailed route stopped (DRT-0073),-119.8 (flow),-12011.1,-67.3,0,,2937.1,first_full_pass.rst
top-a0-3,bfw_top A0,6930385,routed and ECO; final database (GDS and sign-off not run),-74.4 (flow),-2886.3,-44.0,0,0 (router),3031.5,top_routing.rst
top-b0-3,bfw_top B0,6930385,routed; ECO stage stopped before it finished,-306.5 (flow; global route),-70946.5,-81.1,0,0 (router),2943.7,top_routing.rst
top-a0-ck,bfw_top A0 trial,6930385,clock tree (stopped; clock pins on the spine),-114.2 (before repair),-15302.5,-222.7,,,,top_routing.rst
analog-8,analog_weights,6930385,ECO with useful skew; GDS,+18.0 (flow),0,+10.0,0,0 (router),2303.6,top_routing.rst
top-a0-4,bfw_top A0,6930385,clock trunk (first trial; tree and global route),+0.0 (flow; global route),,-66.0,0,,,top_trunk.rst
top-a0-5,bfw_top A0,6930385,trunk and grid halo; routed; ECO; GDS; whole signoff run,-40.6 (signoff SS),-70.5,+0.2 (signoff FF),0,0 (router); drc passes,2254.1 (signoff),top_trunk.rst
top-b0-5,bfw_top B0,6930385,trunk and grid halo; routed; ECO; GDS; whole signoff run,-89.5 (signoff SS),-547.7 (flow),+6.7 (signoff FF),0,0 (router); drc passes,2293.2 (signoff),top_trunk.rst
lane-6,inversion_lane,4bf3e8e,ECO in two rounds on the routed database; GDS; whole signoff run,+16.3 (flow),0,-3.9 (signoff FF; 1 port endpoint),0,0 (router); drc passes,8023.5 (signoff),closure.rst
top-a0-6,bfw_top A0,4bf3e8e,from synthesis: trunk; grid halo from rows; routed; ECO in two rounds; GDS; whole signoff run,-8.0 (signoff SS; scan_out[12]),-8.0,+3.8 (flow),0,0 (router),2734.3 (flow),closure.rst
top-b0-6,bfw_top B0,4bf3e8e,from synthesis; routed; ECO round 1 (DRT-1231; run again); round 2 stopped while routing,-65.1 (flow; ECO round 2 input),,,0,,,closure.rst
analog-9,analog_weights,4bf3e8e,signoff run again at the new top RTL (layout of analog-8),+1.1 (signoff SS),0,+8.7 (signoff FF),0,0 (router); drc passes,2303.6,closure.rst
lane-7,inversion_lane,4bf3e8e,ECO round 2 from the round-1 database (parasitics before constraints); GDS; whole signoff run: SIGNOFF PASS,+31.0 (signoff SS),0,+9.6 (signoff FF),0,0 (router); drc passes,8026.0 (signoff),closure.rst
top-b0-7,bfw_top B0,4bf3e8e,ECO rounds 2 to 5 from the round-1 database; stage failed after round 4; finished from round 4; GDS; whole signoff run: FAIL (slack; electrical),-18.9 (signoff SS; u_regs.beams),-19.9,+10.1 (signoff FF),0,0 (router); drc passes,2325.5 (signoff),closure.rst
analog-10,analog_weights,a1a02ca,from an empty build; routed (2 router markers left); ECO in two rounds; stage failed at round 3,-11.1 (flow SS; elem_ready to slot 0 clock gate),-11.1,+10.1 (flow),0,2 (router; M2 spacing at the calibration SRAM),,rebuild.rst
top-a0-8,bfw_top A0,fab6751,from synthesis on lane 6_route views; global route; detailed route stopped (memory),+0.9 (flow; global route),,-54.5 (flow; elem_ready input),0,,2844.0 (global route),rebuild.rst
lane-8,inversion_lane,a1a02ca,from an empty build: global route (15 ps hold margin); routed (0 violations); ECO round 1 (slew; DRT-1231 and run again) and round 2 clean; GDS; whole signoff run at 81c1dbe: SIGNOFF PASS,+21.9 (signoff SS),0,+10.0 (signoff FF),0,0 (router); drc passes,8071.0 (signoff),rebuild.rst
top-b0-8,bfw_top B0,1abba6d,from synthesis on lane and analog 6_route views; routed; ECO round 1 edited 170 cells; round 2 judged -26.0 ps and was editing at the end of the session,-26.0 (flow SS; ECO round 2 input),,-12.1 (flow; routed),0,0 (router),2795.2 (global route),rebuild.rst
analog-11,analog_weights,20603df,ECO from its routed database with the slot skew buffers (round 1 edited 34 cells; round 2 clean); GDS; whole signoff run: FAIL (routing; 2 router markers),+7.7 (signoff SS),0,+7.1 (signoff FF),0,2 (router; M2 spacing at the calibration SRAM),2370.5 (signoff),closure_rebuilt.rst
analog-12,analog_weights,20603df,ECO continued from round 2 at 3fd7c30 (router markers: net routed again with the SRAM's edge track closed; 14 cells); round 3 clean; GDS; whole signoff run: SIGNOFF PASS,+8.4 (signoff SS),0,+10.1 (signoff FF),0,0 (router); drc passes,2371.9 (signoff),closure_rebuilt.rst
top-a0-9,bfw_top A0,20603df,from synthesis on lane 6_final and analog 6_route views; routed; ECO rounds 1 to 4 edited (99; 5; 1; 4 cells); round 5 clean (at 3fd7c30); GDS; whole signoff run: SIGNOFF PASS,+32.5 (signoff SS),0,+10.4 (signoff FF),0,0 (router); drc passes,2403.7 (signoff),closure_rebuilt.rst
top-b0-9,bfw_top B0,20603df,from synthesis on lane 6_final and analog 6_route views; routed; ECO rounds 1 to 3 edited (108; 37; 8 cells); round 4 clean; GDS; whole signoff run: SIGNOFF PASS,+21.1 (signoff SS),0,+7.4 (signoff FF),0,0 (router); drc passes,2404.3 (signoff),closure_rebuilt.rst
top-a0-10,bfw_top A0,20603df,on new partition views (dcf9c2c): ECO from the earlier round-4 database; rounds 5 and 6 edited (86; 4 cells); round 7 clean at 30 ps; flat hold -1.2 ps; margin 45 ps (f1a8362): rounds 7 and 8 edited (68; 2 delay cells); round 9 clean; GDS; whole signoff run: SIGNOFF PASS,+32.8 (signoff SS),0,+10.5 (signoff FF),0,0 (router); drc passes,2417.1 (signoff),partition_views.rst
top-b0-10,bfw_top B0,20603df,on new partition views: ECO round 4 (156 cells; DRT-1231 and run again); at 45 ps rounds 5 to 7 went from 161 boundary hold endpoints to setup -34.8 ps and 23 slew pins (round 7 ended by the kernel); round 7 again with the load split (ab14763) read -36.3 ps at round 8; stopped; from round 5 at 30 ps: 28 cells; round 6 clean; GDS; whole signoff run: SIGNOFF PASS,+30.0 (signoff SS),0,+10.2 (signoff FF),0,0 (router); drc passes,2425.1 (signoff),partition_views.rst
lane-trial-1,inversion_lane,20603df,trial from 5_cts.odb: global route with M2 0.5 and M3 0.4 adjustment and repair slew margin 15; detailed route (8 threads) stopped after its second pass (16869 then 1733 markers in 17 min 26 s and 24 min 02 s; before 19039 and 2301 in 23 min 21 s and 32 min 20 s),+0.5 (flow GR),0,+9.1 (flow GR),0,1733 (router; after pass 2),8193.7 (GR),partition_views.rst
lane-9,inversion_lane,fd9df35,make signoff from an empty build: global route with M2 0.5 and M3 0.4 and repair slew margin 15; routed in 1 h 14 min (0 violations); ECO round 1 clean; GDS at 03:44; whole signoff run --record: SIGNOFF PASS,+16.1 (signoff SS),0,+2.3 (signoff FF),0,0 (router); drc passes,8070.9 (signoff),clean_signoff.rst
analog-13,analog_weights,fd9df35,make signoff from an empty build: routed in 1 h 07 min (2 markers); ECO round 1 edited 34 cells and routed the markers' net again (0 markers); round 2 clean; GDS at 03:58; whole signoff run --record: SIGNOFF PASS,+7.7 (signoff SS),0,+7.1 (signoff FF),0,0 (router); drc passes,2370.5 (signoff),clean_signoff.rst
top-b0-11,bfw_top B0,fd9df35,make signoff from an empty build on the clean partitions' views: routed in 23 min; ECO rounds 1 and 2 edited; round 3 clean (30 ps boundary margin); GDS at 05:19; whole signoff run in its own folder without --record: all pass but record (figures differ from the earlier run's),+0.6 (signoff SS),0,+10.3 (signoff FF),0,0 (router); drc passes,2423.4 (signoff),clean_signoff.rst
top-a0-11,bfw_top A0,fd9df35,make signoff from an empty build on the clean partitions' views: routed in 25 min; ECO rounds 1 to 6 edited; round 7 failed the stage (elem_ready to elem_data[106] with four hold cells of rounds 2 to 5 on its D pin),-3.9 (flow SS; ECO round 7),,+10.2 (flow; ECO round 7),0,0 (router),2864.9 (global route),clean_signoff.rst
top-a0-trial-1,bfw_top A0,fd9df35,trial of the ECO's delay cell on the branch pin: round 7 on the clean run's 6_eco_6.odb placed 4 delay cells on AO21 inputs and none on a D pin; round 8 failed (the same elem_data[106] path and skid_data[104] at 44.99 ps),-4.6 (flow SS; round 8),,+10.1 (flow; round 8),0,0 (router),,clean_signoff.rst
lane-10,inversion_lane,1512acb,second make signoff from an empty build: routed in 1 h 09 min (0 violations); ECO round 1 clean; GDS at 09:06; signoff run --record and --release: SIGNOFF PASS,+15.0 (signoff SS),0,+1.1 (signoff FF),0,0 (router); drc passes,8071.1 (signoff),clean_signoff_2.rst
analog-14,analog_weights,1512acb,second make signoff from an empty build with six HB4xp67 a SRAM input allowed (core 117.126 x 92.340 um): routed in 1 h 03 min (0 violations); ECO rounds 1 and 2 edited (29 and 7 hold cells); round 3 clean; GDS at 09:10; signoff run --record and --release: SIGNOFF PASS; utilization 47.9%,+13.1 (signoff SS),0,+10.0 (signoff FF),0,0 (router); drc passes,2368.8 (signoff),clean_signoff_2.rst
top-a0-12,bfw_top A0,afb8dfc,second make signoff from an empty build: routed in 20 min; ECO rounds 1 to 3 edited at 1512acb and left one clock pin at 106.4 ps behind a BUFx16f; run stopped; round 4 at afb8dfc put a clock buffer halfway along its wire; round 5 clean; GDS at 11:30; signoff run --record and --release: SIGNOFF PASS,+23.8 (signoff SS),0,+10.9 (signoff FF),0,0 (router); drc passes,2423.0 (signoff),clean_signoff_2.rst
top-b0-12,bfw_top B0,afb8dfc,second make signoff from an empty build: routed in 20 min; ECO rounds 1 to 3 edited at 1512acb and left six clock pins at up to 111.8 ps behind BUFx16f drivers; run stopped; round 4 at afb8dfc put two clock buffers halfway along their wires; round 5 clean; GDS at 11:31; signoff run --record and --release: SIGNOFF PASS,+30.1 (signoff SS),0,+9.8 (signoff FF),0,0 (router); drc passes,2419.5 (signoff),clean_signoff_2.rst
lane-11,inversion_lane,380a10a,release 1.0: one uninterrupted make signoff from an empty build: routed in 1 h 12 min (0 violations); ECO round 1 clean; GDS at 15:15; signoff run --record and --release: SIGNOFF PASS; the same figures as lane-10,+15.0 (signoff SS),0,+1.1 (signoff FF),0,0 (router); drc passes,8071.1 (signoff),release_1_0.rst
analog-15,analog_weights,380a10a,release 1.0: one uninterrupted make signoff from an empty build: routed in 1 h 06 min (0 violations); ECO rounds 1 and 2 edited (29 and 7 hold cells); round 3 clean; GDS at 15:19; signoff run --record and --release: SIGNOFF PASS; utilization 47.9%,+13.1 (signoff SS),0,+10.0 (signoff FF),0,0 (router); drc passes,2368.8 (signoff),release_1_0.rst
top-a0-13,bfw_top A0,380a10a,release 1.0: one uninterrupted make signoff from an empty build: routed in 19 min; ECO rounds 1 and 2 edited (395 and 22 cells); round 3 put a clock buffer on the far analog_beam_data[26] register; round 4 clean; GDS at 17:01; signoff run --record and --release: SIGNOFF PASS,+19.3 (signoff SS),0,+10.5 (signoff FF),0,0 (router); drc passes,2424.4 (signoff),release_1_0.rst
top-b0-13,bfw_top B0,380a10a,release 1.0: one uninterrupted make signoff from an empty build: routed in 20 min; ECO rounds 1 to 3 edited (148 and 13 cells and clock buffers for the aclk synchronizer in round 2 and two spine skid registers in round 3); round 4 clean; GDS at 17:19; signoff run --record and --release: SIGNOFF PASS,+29.3 (signoff SS),0,+9.1 (signoff FF),0,0 (router); drc passes,2419.6 (signoff),release_1_0.rst
top-a0-14,bfw_top A0,3997864,"clock tree to final database from release 1.0's 4_place.odb with mirroring in a session of its own, stage by stage: 5_cts.odb to 6_final.odb and 6_final.v equal to release 1.0's to the checksum (ECO rounds 1 to 3 edited, round 4 clean); GDS equal but for its time stamps; sign-off of top-a0-13 stands",+19.3 (release 1.0 signoff SS),0,+10.5 (release 1.0 signoff FF),0,0 (router); drc passes,2424.4 (signoff),late_change.rst
top-b0-14,bfw_top B0,3997864,"clock tree to final database from release 1.0's 4_place.odb with mirroring in a session of its own: 5_cts.odb equal to the second clean run's (the trunk pair's other orientation); ECO round 1 routed again (no access point), rounds 1 to 3 edited, round 4 clean; synthesis netlist copied from release 1.0; signoff run --record: SIGNOFF PASS",+30.1 (signoff SS),0,+10.0 (signoff FF),0,0 (router); drc passes,2419.5 (signoff),late_change.rst
top-a0-eco-1,bfw_top A0 late change,before ef79ce7,"input buffers on release 1.0's A0, sized by slew alone (BUFx2 at pc_ready): 4 cells at 3 ports; judged clean; signoff run stopped after frozen failed on an exception that matched no change",+5.7 (flow SS),0,+10.7 (flow),0,,2871.2 (flow),late_change.rst
top-a0-eco-2,bfw_top A0 late change,ef79ce7,"input buffers on release 1.0's A0, sized by slew and setup slack: BUFx6f at pc_ready, BUFx2 at scan_in[22], two BUFx6f on test_mode; judged clean; signoff run --record: SIGNOFF PASS (frozen 7 of 7)",+19.4 (signoff SS),0,+10.6 (signoff),0,0 (router); drc passes,2424.9 (signoff),late_change.rst
top-a0-eco-3,bfw_top A0 late change,ef79ce7,"input buffers on top-a0-14: the same 6_final.odb, .v and .spef as top-a0-eco-2, GDS equal but for its time stamps; sign-off of top-a0-eco-2 stands",+19.4 (signoff SS of top-a0-eco-2),0,+10.6,0,0 (router),2424.9,late_change.rst
top-b0-eco-1,bfw_top B0 late change,ef79ce7,"input buffers on top-b0-14: the same four cells at the same three ports; judged clean; signoff run --record: SIGNOFF PASS (frozen 7 of 7)",+30.1 (signoff SS),0,+9.9 (signoff),0,0 (router); drc passes,2420.0 (signoff),late_change.rst
lane-12,inversion_lane,5ba1224,"release 1.1: one uninterrupted make signoff from an empty build: every stage database equal to lane-11's (release 1.0) to the checksum; routed in 1 h 37 min (0 violations); ECO round 1 clean; signoff run --release: SIGNOFF PASS, figures equal to lane-11's",+15.0 (signoff SS),0,+1.1 (signoff FF),0,0 (router); drc passes,8071.1 (signoff),release_1_1.rst
analog-16,analog_weights,5ba1224,"release 1.1: one uninterrupted make signoff from an empty build: every stage database equal to analog-15's (release 1.0) to the checksum; routed in 1 h 27 min (0 violations); ECO rounds 1 and 2 edited (29 and 7 hold buffers), round 3 clean; signoff run --release: SIGNOFF PASS, figures equal to analog-15's",+13.1 (signoff SS),0,+10.0 (signoff FF),0,0 (router); drc passes,2368.8 (signoff),release_1_1.rst
top-a0-15,bfw_top A0,5ba1224,"release 1.1, frozen top: every stage database to 6_final.odb and 6_final.v equal to top-a0-13's (release 1.0) to the checksum, GDS but for its time stamps; routed in 23 min; ECO rounds 1 to 3 edited, round 4 clean; not signed off by itself (the late change's frozen table compares with it)",+19.7 (flow SS),0,+10.5 (flow),0,0 (router),,release_1_1.rst
top-b0-15,bfw_top B0,5ba1224,"release 1.1, frozen top: every stage database to 6_final.odb and 6_final.v equal to top-b0-14's to the checksum, GDS but for its time stamps; routed in 24 min; ECO rounds 1 to 3 edited, round 4 clean; not signed off by itself (the late change's frozen table compares with it)",+30.1 (flow SS),0,+10.3 (flow),0,0 (router),,release_1_1.rst
top-a0-eco-4,bfw_top A0 late change,5ba1224,"release 1.1: input buffers on top-a0-15 in the run: BUFx6f at pc_ready, BUFx2 at scan_in[22], two BUFx6f on test_mode, 7 nets routed again (nets_rerouted 20); judged clean; 6_final.odb and .v equal to top-a0-eco-2's; signoff run --release: SIGNOFF PASS (31 checks, frozen 7 of 7)",+19.4 (signoff SS),0,+10.6 (signoff FF),0,0 (router); drc passes,2424.9 (signoff),release_1_1.rst
top-b0-eco-2,bfw_top B0 late change,5ba1224,"release 1.1: input buffers on top-b0-15 in the run: the same four cells at the same three ports, 7 nets routed again (nets_rerouted 23); judged clean; 6_final.odb and .v equal to top-b0-eco-1's; signoff run --release: SIGNOFF PASS (31 checks, frozen 7 of 7)",+30.1 (signoff SS),0,+9.9 (signoff FF),0,0 (router); drc passes,2420.0 (signoff),release_1_1.rst
lane-13,inversion_lane,2061a62,"detailed route, ECO not ended: new machine, empty build; the open-subband copy in the RTL; global route with 0 overflow at 54.9% utilization; detailed route 3 h 55 min to 0 violations (17,383 after pass 0, 1,909 after pass 1); ECO round 1: 43 slew violations, 12 clock pins over 60 ps at TT (worst 72.0 ps); 2 repair buffers, 4 clock drivers resized; its route stopped after about 1 h 20 min on DRT-1231 at u_output.beat_store[3085] SI, a net the edits had not touched, and was run again with that net; still routing when the machine stopped",+6.3 (flow SS at global route),0,+15.0 (flow at global route),0,0 (router),8213.4 (global route),open_subband.rst
top-a0-trial-1,bfw_top A0,2061a62,"trial to global route in a folder of its own, on partition views estimated from each partition's global route, with the 50 ps clock-pin offset in the func SDC; 0 overflow; paths between the clocks with global-route parasitics: hold -48.4 ps (clk to aclk, 9 endpoints) and -22.4 ps (aclk to clk, 1) at FF before the ECO, setup +88.8 and +53.5 ps",-5.7 (flow SS at global route),-11.0,+14.5 (flow at global route),0,,2833.7 (global route),open_subband.rst
analog-17,analog_weights,2061a62,"new machine, empty build, RTL and scripts as release 1.1: detailed route 2 h 49 min, 22 passes to 0 violations; ECO rounds 1 and 2 edited (29 and 7 hold buffers), round 3 clean; signoff run --release: 27 passed, record failed on one new bench figure only, every other figure equal to analog-16's; then --record: SIGNOFF PASS (27 checks); floorplan 7 of 7, scan flush 4 of 4; signoff run --release at b5451e9: SIGNOFF PASS (28 checks, record 22 of 22)",+13.1 (signoff SS),0,+10.0 (signoff FF),0,0 (router); drc passes,2368.8 (signoff),open_subband.rst
top-a0-trial-2,bfw_top A0,b5451e9,"trial on partition views from lane-13's routed database before its ECO (its slew stop made a note in a copy of views.tcl outside the repository) and analog-17's final one; frozen flow, 6 threads; routed in about 65 min; ECO round 1 read 135 boundary hold endpoints below 45 ps and 8 slew violations; its ECO stopped by hand for memory beside the lane's ECO route",-83.7 (flow at ECO round 1 input),,-26.7 (flow at ECO round 1 input),0,,,open_subband.rst
top-b0-trial-1,bfw_top B0,b5451e9,"trial on the same views as top-a0-trial-2; routed in about 65 min; ECO round 1: worst setup from the LAMBDA register to u_lane1/cfg_lambda[13] over a long wire, 16 boundary hold endpoints below 30 ps, 15 slew violations; 125 cells new or resized (44 hold delay cells); ECO still running when the machine stopped",-79.7 (flow at ECO round 1 input),,-38.0 (flow at ECO round 1 input),0,,,open_subband.rst
lane-14,inversion_lane,b5451e9,"third machine, empty build, RTL as lane-13: global route 02:51 to 03:24; detailed route 3 h 23 min to 0 violations (17,383 after pass 0, 1,909 after pass 1, as lane-13); ECO round 1 read and edited as lane-13's (6 cells), started with lane-13's stranded pin named, at 12 threads; its route stopped after 1 h 7 min on DRT-1231 at u_output.beat_store[625] SE, and the attempt with both nets routed anew was still routing when the runs stopped",,,,0,0 (router),,open_subband.rst
analog-18,analog_weights,b5451e9,"third machine, empty build: detailed route 2 h 38 min, 22 passes to 0 violations; ECO rounds 1 and 2 edited (38 and 8 cells new or resized), round 3 clean; signoff run --release: SIGNOFF PASS (28 checks, record 22 of 22); floorplan 7 of 7 (47.9%), scan flush 4 of 4",+13.1 (signoff SS),0,+10.0 (signoff FF),0,0 (router); drc passes,2368.8 (signoff),open_subband.rst
lane-15,inversion_lane,b5451e9,"third machine, next session, on lane-14's routed database (inputs equal at head): ECO round 1 at 12 threads with both stranded nets routed anew from the start, same six edits, route 1 h 33 min to 0 violations (712, 603, 604, 18, 2, 2, 0 after its passes), round 6,282 s; round 2 clean; final database 16:08 UTC; floorplan 7 of 7 (54.9%), scan flush 4 of 4; sign-off and views started then",+6.0 (flow at final),0.0 (flow at final),+3.4 (flow at final),0,0 (router),8214.2 (flow),open_subband.rst
lane-16,inversion_lane,b5451e9,"sign-off on lane-15's final database, next session, same build folder: signoff run --record, 17:08 to 17:51 UTC at -j 3: SIGNOFF PASS (27 checks); 20 figures written to signoff.csv; die 79.92 x 230.58 um; clock slew 55.6 ps at TT; IR drop 0.46%; 24.9 mW",+3.4 (signoff SS),0,+3.4 (signoff FF),0,0 (router); drc passes,8090.9 (signoff),open_subband.rst
top-a0-16,bfw_top A0,b5451e9,"frozen flow on the lane-15 and analog-18 views, 6 threads: global route 16:39 (0 overflow, flow +0.4 / +15.0 ps); detailed route 43 min to 0 violations; ECO round 1 (-63.3 ps setup, -24.6 ps hold, 166 boundary hold endpoints under 45 ps, 373 cells), round 2 (-24.2 ps on the register read path, 31 cells), round 3 clean; final 19:22",+6.2 (flow at final),0.0 (flow at final),+10.1 (flow at final),0,0 (router),2868.7 (flow),open_subband.rst
top-b0-16,bfw_top B0,b5451e9,"frozen flow on the same views, 6 threads: global route 16:34 (0 overflow, flow +0.2 / +10.3 ps); detailed route 38 min to 0 violations; ECO round 1 (-31.3 ps on LAMBDA into u_lane3, -27.7 ps hold, 109 cells) stopped once on DRT-1231 at u_regs.lane_drops_q[61] SI and ran again (4,334 s); rounds 2 to 4 edited (26, 19, 3 cells), round 5 clean; final 20:57",+30.5 (flow at final),0.0 (flow at final),+10.1 (flow at final),0,0 (router),,open_subband.rst
top-a0-eco-5,bfw_top A0,b5451e9,"late change on top-a0-16: 5 buffers at 4 ports (pc_ready, scan_in[20], scan_in[22], test_mode with a repeater), 9 nets routed again, judged clean (2,845 s); input slew pass (closest 307.4 ps), frozen refused (4 ports); floorplan 12 of 12; scan flush 24 of 24; flat timing pass (+6.40 / +17.43 ps at SS, +3.44 ps hold at FF; clock crossings with the 50 ps offset: hold +16.19 and +24.27 ps at FF), and it fails with release 1.1's SDC; hand-off views written; signoff run --record: SIGNOFF FAIL, 30 passed, goals failed on die_area_um2 132,222 against 131,778 (die 205.848 x 642.330 um)",+6.4 (signoff SS),0,+10.2 (signoff FF),0,0 (router); drc passes,2421.8 (signoff),open_subband.rst
top-a0-trial-3,bfw_top A0,46c428e,"fourth machine; the 9.84 um analog channel; trial to global route in a folder of its own (VARIANT=trial) on views from each partition's global route (the analog partition's slew stop made a note in a copy of views.tcl outside the repository), 2 threads; die 205.848 x 640.170 um; floorplan 12 of 12",+0.2 (flow at global route),0.0,+7.3 (flow at global route),0,,2818.0 (global route),open_subband.rst
top-b0-trial-2,bfw_top B0,46c428e,"as top-a0-trial-3 in B0: die 205.848 x 608.161 um; hold from elem_ready to u_beam_path.elem_ready_last (south tap 70 ps later than the port budget's reference register); floorplan 13 of 13 against top-a0-trial-3",-0.9 (flow at global route),-1.7,-80.3 (flow at global route),0,,2803.3 (global route),open_subband.rst
top-b0-control-1,bfw_top B0,4a4f5ba,"control of top-b0-trial-2 with the 12 um analog channel (floorplan.py of 4a4f5ba), same views and threads: same hold endpoint",+0.1 (flow at global route),0.0,-85.9 (flow at global route),0,,2794.0 (global route),open_subband.rst
lane-17,inversion_lane,0bcba90,"fourth machine, empty build, stage inputs as lane-15: synthesis 22:01, global route 22:19, detailed route 1 h 22 min to 0 violations, ECO round 1 with both stranded pins named (same reading, edits and route passes as lane-15), round 2 clean, final 00:47; signoff run --record in make signoff: SIGNOFF PASS (27 checks), no figure changed; floorplan 7 of 7, scan flush 4 of 4",+3.4 (signoff SS),0,+3.4 (signoff FF),0,0 (router); drc passes,8090.9 (signoff),open_subband.rst
analog-19,analog_weights,0bcba90,"fourth machine, empty build: detailed route to 23:09, ECO rounds 1 and 2 edited, round 3 clean, final 23:43; signoff run --release: SIGNOFF PASS (28 checks, record 22 of 22); --record in make signoff: SIGNOFF PASS, no figure changed; floorplan 7 of 7, scan flush 4 of 4",+13.1 (signoff SS),0,+10.0 (signoff FF),0,0 (router); drc passes,2368.8 (signoff),open_subband.rst
top-a0-17,bfw_top A0,616c603,"fourth machine, make signoff at 0bcba90 then the late change at 616c603: 9.84 um analog channel; global route 01:08 (0 overflow, +0.2 / +15.0 ps), detailed route to 0 violations 01:28, ECO rounds 1 and 2 edited, round 3 clean, final 02:10 (+30.0 / +10.1 ps); late change 6 buffers at 4 ports, judged clean; signoff run --record: 30 passed and goals failed on the pending row alone, then with the row removed SIGNOFF PASS (31 checks); input slew, floorplan 12 of 12, scan flush 24 of 24, flat timing, hand-off views pass",+19.4 (signoff SS),0,+10.1 (signoff FF),0,0 (router); drc passes,2389.7 (signoff),open_subband.rst
top-b0-17,bfw_top B0,616c603,"as top-a0-17 in B0: global route 01:06 (0 overflow, +1.0 / +15.0 ps), detailed route to 0 violations 01:25, ECO round 1 edited, round 2 clean, final 01:47 (+11.6 / +10.9 ps); late change 5 buffers at 3 ports, judged clean; signoff run --record: SIGNOFF FAIL on ir alone (VSS 2.24% against 2% on the first row above u_lane2), 30 passed; floorplan against A0 13 of 13, scan flush 24 of 24, flat timing, hand-off views, B0 views against A0 22 of 22 pass",+12.8 (signoff SS),0,+11.0 (signoff FF),0,0 (router); drc passes,2383.8 (signoff),open_subband.rst
top-a0-18,bfw_top A0,bcae76b,"fourth machine, from the power grid at bcae76b (first rails strapped, 15 of 15 over the lower lanes) on the partitions of lane-17 and analog-19: global route 15:11 (0 overflow, +0.2 / +15.0 ps), detailed route to 0 violations 15:36, ECO rounds 1 and 2 edited, round 3 clean, final 16:22 (+30.4 / +10.3 ps); late change 6 buffers at 4 ports, judged clean; signoff run --record: SIGNOFF PASS (31 checks), IR drop 1.29% VDD / 1.02% VSS; input slew, floorplan 12 of 12, scan flush 24 of 24, flat timing, hand-off views pass",+28.4 (signoff SS),0,+10.5 (signoff FF),0,0 (router); drc passes,2389.9 (signoff),open_subband.rst
top-b0-18,bfw_top B0,bcae76b,"as top-a0-18 in B0: global route 15:08 (0 overflow, +0.4 / +15.0 ps), detailed route to 0 violations 15:33, ECO rounds 1 and 2 edited, round 3 clean, final 16:16 (+31.4 / +10.4 ps); late change 5 buffers at 3 ports, judged clean; signoff run --record: SIGNOFF PASS (31 checks), IR drop 1.29% VDD / 1.02% VSS (first row above u_lane2 0.27%, before 2.24%); floorplan against A0 13 of 13, scan flush 24 of 24, flat timing, hand-off views, B0 views against A0 22 of 22 pass",+31.1 (signoff SS),0,+10.6 (signoff FF),0,0 (router); drc passes,2383.4 (signoff),open_subband.rst

# Flow notes: partitions through placement

Placed timing is at SS (0.63 V, 100 C) with ideal clocks, 5% OCV (10% on the
SRAMs, typical view only), 30 ps setup uncertainty and placement parasitics
from the platform's layer figures. SRAM figures are estimates for that reason.
Utilization is standard-cell area (taps included) over the core less macros.

## analog_weights, run 1: first placement

- Stages: synth, floorplan, pdn, global place, scan stitch, place.
- Synthesis: yosys default ABC script with -D 1017.25, no Booth.
  8,806 cells, 2,789 flops, 1,386.7 um2; SLVT 4.6% of cells.
- Floorplan: fixed width 136 um gave 136 x 92.3 um core, far below 48%, so
  the analog level keeps its height (92.34 um, set by the 84 um macros) and
  takes its width from the area: 106.5 x 92.3 um core.
- Placed: WNS +3.2 ps, TNS 0, hold +13.6 ps.
- Worst path: elem_ready (port) -> 6 gates -> space flop. The port is not
  registered at the boundary, against the interface rule of section 9 of the
  contract; reported to the RTL owner.
- Decided: height-fixed sizing for this level; the flow works end to end.

## inversion_lane, run 1: first placement

- Synthesis as above: 26,382 cells, 4,640 flops, 3,558.3 um2, SLVT 9.9%.
- Core 77.76 x 146.9 um (width fixed at the spine edge, 53% target).
- Placed: WNS -239.3 ps, TNS -19,618 ps, 182 endpoints failing.
- Worst paths all in the CMAC (16x8 partial products, their sum, the
  accumulator), linv_exponent, done_value and u_rsqrt.interp_product.
  u_cmac.ir_low[8] -> u_cmac.product_im[34]: 34 cells, with a ripple chain
  of nine MAJx2 cells.

## Synthesis choice (netlist timing, no wires, same lane RTL)

Each variant was timed on its netlist with the SDC and no parasitics.

| Variant                         | WNS (ps) | Area (um2) | SLVT cells |
|---------------------------------|---------:|-----------:|-----------:|
| default ABC script              |   -170.7 |     3558.3 |       9.9% |
| synth -booth                    |   -156.3 |     3488.2 |      10.5% |
| two-round delay script          |    +35.1 |     3818.0 |      11.4% |
| synth -booth, two-round script  |   +144.2 |     3913.4 |      16.8% |

- Decided: Booth multipliers and the two-round delay-driven ABC script
  (flow/scripts/abc.script), +10% area, SLVT well under 32%.

## inversion_lane, run 2: Booth and delay script

- 30,245 cells, 4,640 flops, 3,913.4 um2 at synthesis; core 77.76 x 157.7 um.
- Placed: WNS -12.1 ps, TNS -19.5 ps, hold +16.1 ps; utilization 46.0%;
  SLVT 10.8% of cells; 4 chains of 1,160 flops.
- Worst path: scan_en (610 ps outside) -> 4 buffers -> SE of
  u_cmac.acc_shift[5] (SE setup 71 ps). scan_en is free in the flow but
  only switches in shift, so the flow now gives it the shift share of the
  period (20%, 203 ps); its paths are judged in the shift mode at sign-off.
- Second path: rf_a_addr[1] -> register-file read mux -> u_cmac.a_im[2].

## analog_weights, run 3: Booth, delay script, scan_en share

- 10,149 cells, 2,972 flops, 1,508.2 um2; core 110.6 x 92.3 um.
- Placed: WNS +99.0 ps, TNS 0, hold +11.9 ps; utilization 40.1% (hold
  buffers and the tree still to come); SLVT 10.9% of cells.

## inversion_lane, run 3: RTL grown, CI check

- The lane RTL grew to 44,627 cells and 9,261 flops (6,212.2 um2), so the
  lane is now 79.92 x 229.5 um at the fixed 80 um spine edge.
- ci-flow failed, as it should have: 4 unconstrained endpoints
  (scan_out[*], not yet stitched at global placement) and 4,268 supply pins
  of port and repair buffers unconnected (PSM-0069 on VDD and VSS).
- Fixed: the check runs after scan stitching, and global_connect follows
  every step that adds cells. The grid's own connectivity is checked where
  it is built (pdn.tcl fails on PSM-0069): after global placement the cells
  are off their rows, so check_power_grid reported 1,000+ unconnected
  instances that detailed placement connects.

## inversion_lane, runs 4 and 5: banks above a port strip

- The banks moved from the north-west corner to the south-west, 10 um above
  the south edge: with the lane now 229 um tall they sat about 150 um from
  the estimate pins. The strip under them holds the estimate port registers.
- 43,594 cells, 9,261 flops (4,370 of them the precoder buffer in
  u_output), 6,992.1 um2 placed; utilization 47.0%; SLVT 7.6% of cells;
  4 chains of 2,315 or 2,316 flops.
- Placed: WNS -4.1 ps, TNS -19.3 ps, 9 endpoints; hold +11.5 ps.
  Worst register to register: u_cmac.a_im[2] -> u_cmac.ii_piece[39],
  +83.1 ps.
- Worst: pc_ready (port, 610 ps outside) -> BUFx4, NOR2, AND3, two buffers
  (fanout 17 and 27), NOR2, AO21 -> u_output.u_port.skid_data[46],
  -4.1 ps. The ready input feeds the output slice's load logic and 136 skid
  registers in the cycle it arrives, so it is not registered at the port.
  Reported to the RTL owner.
- Run 5 only moved the scan ports' functional-mode budget to 610 ps (the
  20% share applies in the flow alone); every figure repeated exactly.
- make ci-flow: CI PASS on 4_2_scan.odb. With a scratch copy of the SDC
  that names a port that does not exist, the check session logged
  "[WARNING STA-0366] port 'no_such_port' not found.", which the ci rule
  turns into a failure.

## Early sign-off of the lane (4_place.odb of run 5)

- signoff run signoff/inversion_lane.toml --early build/inversion_lane/4_place.odb
  gave SIGNOFF FAIL: lock, placement (taps), exceptions and constrained
  passed; sdc failed 8 of 20 items because the configuration has no
  [[timing.port]] entry, so input_delay, output_delay, driver and load have
  no limit to meet in either mode.
- A scratch copy of the configuration with two [[timing.port]] entries
  ("*" in func: [0, 0.610] ns in and out; "*" in shift: [0, 2.0] ns;
  BUFx4_ASAP7_75t_R, 10 fF) gave SIGNOFF PARTIAL with sdc 20 of 20.

## analog_weights: clock tree and global route (first try)

- Tree with the SRAM clock pins moved onto the register tree; port budgets
  read again against the mean arrival.
- First try stopped in hold repair (RSZ-0060, maximum buffer count) with
  2,506 endpoints failing hold: the SRAM data inputs (-74 ps at FF) and the
  chains. Fixed: the HB delay cells are allowed for hold repair only, and
  up to 40% more buffers.
- After the tree and repair: setup WNS -4.4 ps, TNS -9.3 ps; hold WNS
  -51.4 ps on elem_ready -> u_output.ready_q (the port register is clocked
  59 ps after the mean arrival that the port budget counts from, and the
  same port feeds setup-critical logic). Utilization 48.0% (target 48%).
- Global route: no overflow, 19.8% of the M2-M6 resources used; setup
  WNS -4.1 ps, hold WNS -24.1 ps with global-route parasitics.

## inversion_lane: clock tree and repair (on run 5's placement)

- Tree from BUFx4/8/12 (LVT), SRAM clock pins on the register tree, SDC
  read again with clock_tree_built; repair at SS and FF together.
- Right after the tree: setup WNS -25.9 ps, TNS -595.6 ps; hold WNS
  -75.9 ps, 4,984 endpoints failing hold.
- After repair: setup WNS +6.2 ps, TNS 0; hold WNS +2.2 ps; 50,999 cells,
  7,961.9 um2, utilization 53.5% (target 53%); SLVT 6.6% of cells.
- Skew: 242.5 ps between out_valid (393.7 ps latency) and the clock gate
  u_output.g_beat[9].u_gate.u_icg (181.3 ps). Clock gates sit high in the
  tree; not yet balanced against the port registers' 30 ps rule of the
  sign-off clocks check, which is not run on this stage.

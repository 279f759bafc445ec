# breadfruit-bfw

The hybrid beamforming weight generator of a 28 GHz massive-MIMO radio unit,
in ASAP7 at 983.04 MHz. An analog weight partition turns beam requests into
element words (6-bit phase, 4-bit gain) from a codebook and a calibration
table, and four inversion lanes turn channel estimates into 16 x 8
zero-forcing precoders by Gram matrix, Cholesky factor, triangular inverse
and multiply-out. The top distributes estimates, merges precoders, and holds
the AXI4-Lite registers. It is hardened as a top (`bfw_top`) with four
copies of one lane (`inversion_lane`) and one analog partition
(`analog_weights`), in two revisions: A0, then B0 with a lower north edge.

![A0 floorplan](doc/images/bfw_top_a0_floorplan.png)

The A0 floorplan above (205.848 x 640.170 um) shows the lanes (blue) in two
rows facing the spine (yellow), the analog partition (green) beside the
keep-out (red) at the south-west corner, and the pins by interface.

## Status

The design is **not signed off**. The analog partition passes its whole
`signoff run` (SIGNOFF PASS). The lane misses hold and scan-enable slew.
The top in A0 and B0 is routed with no router violation, streamed to GDS with
the partitions merged, and has a whole `signoff run` in each revision; its
misses are a few setup endpoints of one register read path, slew on a few
pins, one clock pin's slew in A0 and IR drop on one rail beside the lanes
(2.8% in A0, 2.3% in B0), and its levels check fails while the lane does.
The flat timing of all levels linked misses setup on the same path and hold
on port paths. Every miss is listed with its figure
in `signoff/pending`.

The figures below come from the RTL at 6930385 (the freeze). The partitions'
figures come from `runs/first_full_pass.rst` and `runs/top_routing.rst`; the
top's from the runs of `runs/top_trunk.rst`, with the flow at f657944 and the
constraints at 149c7b7. Sign-off figures are those of `signoff run`,
recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, in every sign-off run |
| Beam request to first element word | 11 cycles | 9 | same |
| Setup / hold, lane | 0 ps | +33.1 / -14.0 ps (9 SRAM write-data pins at FF) | `signoff run`, lane |
| Setup / hold, analog partition | 0 ps | +1.1 / +8.7 ps | `signoff run`, analog, SIGNOFF PASS |
| Setup / hold, top A0 | 0 ps | -40.6 ps (5 endpoints, SS) / +0.2 ps | `signoff run`, A0 |
| Setup / hold, top B0 | 0 ps | -89.5 ps (15 endpoints, SS) / +6.7 ps | `signoff run`, B0 |
| Clock skew at the top's port registers | 5% of the period | met in A0 and B0 | `signoff run`, clocks |
| Utilization, lane / analog | 53% / 48% | 54.2% / 48.9% routed | `scripts/check_floorplan.py` on `6_final.odb` |
| SLVT share | at most 32% | lane 6.8%, analog 8.3%, top 5.0% (A0) and 5.7% (B0) | same |
| Plain channels at the top | at most 12 um | 11.86 um | same, A0 and B0 |
| Keep-out 20 x 20 um | no cells, no M1-M5 shapes | 0 cells, 0 shapes | same |
| B0 refit | only the north edge moves | 0 changes | same, `--reference` A0 |
| Scan chains | every chain shifts | lane 4 of 4, analog 4 of 4, top 24 of 24 in A0 and B0 | `scripts/scan_flush.sh` on the final netlists |
| Static IR drop | 1% a partition, 2% at the top | lane and analog pass; top VSS 2.80% (A0), 2.27% (B0) | `signoff run` |
| DRC and LVS | clean | pass at every level, A0 and B0 included | `signoff run` |
| B0 stream | partitions unchanged, A0 less the north strip | 12 of 12 | `scripts/check_b0_gds.py` |
| Flat timing (all levels linked) | 0 ps | setup -40.6 / -89.5 ps, hold -28.1 / -21.5 ps (port paths), A0 / B0 | `scripts/flat_timing.sh` |
| Power | none stated | lane 24.8, analog 25.7, top A0 132.1 mW with its partitions | `signoff run` |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 17 / 28 and 19 / 29 and 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | above 97% at every level | `signoff --only coverage` (in CI) |

Figures that involve the SRAMs rest on their typical-only Liberty view with
a 10% derate and are estimates.

![lane](doc/images/inversion_lane_route.png) ![analog](doc/images/analog_weights_route.png)

The routed lane (80 x 229.5 um) and analog partition (115.5 x 94.5 um), and
below the routed top in A0 and B0 (top registers blue, partitions outlined).

![A0](doc/images/bfw_top_a0_final.png) ![B0](doc/images/bfw_top_b0_final.png)

### RTL freeze

The RTL is frozen at 6930385. The first full pass called for no RTL change.
Later RTL changes need a reason from a report, a review or a failing test.

### Closed

- Specification, interface and review table (`doc/`), bit-accurate reference
  model (`model/`), full RTL of every level at full size, all 12 SRAMs behind
  wrappers.
- The self-checking top-level bench: 12 runs, all passing; the partitions
  are tested where they stand.
- Full scan at every level, stitched by location within one clock, and a
  shift simulation through every chain of every level that fails on a
  broken chain.
- Clock trees at every level with the SRAMs on the register tree. The top's
  clock runs on a trunk along its channels with one tree from each
  channel's tap, balanced against the partitions' own trees and across clk
  and aclk (`flow/scripts/trunk.tcl`, `runs/top_trunk.rst`).
- Every level routed with no router violation, filled and streamed to GDS,
  the top with the partitions merged; an ECO stage on every routed database
  (`flow/scripts/eco.tcl`).
- Whole sign-off runs of every level; the analog partition passes.
- Hand-off views of the top (`make ... handoff`, `doc/integration.rst`).
- The project's own checks: floorplan and targets, scan shift, flat timing,
  B0 partition GDS comparison, the four-state reset check (`make signoff`
  runs them with every level's layout and sign-off).

### Open

- Lane: hold at FF misses by 14.0 ps on 9 SRAM write-data pins, and 72
  scan-enable pins of the output buffer see 401 ps of slew (limit 320). The
  ECO stage now repairs slew and hold, but the lane's ECO stage is off
  (`ECO_REPAIR = 0`): an ECO edit routes the lane again, about three hours.
  The top's levels check fails until the lane passes.
- Top setup: the register read path from u_regs.memory_addr to reply_rdata
  misses by 40.6 ps in A0 and 89.5 ps in B0 at SS; the ECO's sizing met it
  before its own reroute, and weak repeaters on the long wires remain. A
  second ECO pass on the routed database is the next step.
- Top slew: 10 data pins in A0 (worst 369 ps) and 3 in B0 (535 ps, limit
  320), one clock pin in A0 (80 ps at TT, limit 60), all after the ECO's
  reroute.
- Top static IR drop: the VSS rail of the first row beside the lanes lies on
  the grid halo's edge and meets no strap, 2.80% in A0 and 2.27% in B0
  (limit 2%); a grid halo of 0.50 um, under the placement halo, is the fix
  and is not run.
- Flat timing: hold on port paths misses by up to 28.1 ps, because flat the
  port budgets count from the mean of every register, partitions included,
  while the trunk balances the top against each partition's latest flop.
- Size: the lane is 80 x 229.5 um rather than the planned 80 x 130 um,
  because of the whole-precoder buffer (`runs/turnaround.rst`), and the die
  is 205.848 x 640.170 um against the planned 206 x 436 um.

## Use

The tools are the machine's: Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the installed `signoff` command,
which is the project's sign-off; only its SIGNOFF PASS counts.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command): `signoff run --only lock,design,bench,mutants,coverage` on every level, the four-state reset check, `signoff run --early` on every level, the lane through global placement with its floorplan check |
| `make signoff` | every level from RTL to GDS, `signoff run` on each, and the project's own checks; hours |
| `make lane-place`, `make analog-finish` | one level through a stage (`flow/flow.mk`) |
| `make scan-flush-analog_weights`, `make scan-broken-analog_weights` | the scan shift simulation of a level, and the same run on a broken chain, which must fail |
| `bash scripts/flat_timing.sh` | flat timing of the top with each level's netlist and parasitics |
| `make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=B0 place` | the top in a revision |
| `make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=A0 handoff` | the hand-off views of a revision, in `build/handoff/` |
| `bash tests/unit/lane/run.sh` | the lane's unit bench against the model |
| `python3 tests/cases/generate.py` | regenerates the bench vectors from the model |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file: `common/` wrappers, `lane/`, `analog/`, `top/` |
| `model/` | the bit-accurate reference model |
| `tb/`, `tests/` | the top-level bench, vectors and unit benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stages, floorplans, settings by level |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, arithmetic, review table, integration notes |
| `runs/` | run records |

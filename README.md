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

The design is **not signed off**. Every level is routed with no router
violation. The lane and the analog partition are streamed to GDS and have a
whole `signoff run` each; the top A0 has its final database after the ECO
stage, and the top B0 is routed but its ECO stage was stopped before it
finished. No sign-off run of the top exists yet. The figures below come from
the runs of the RTL at 6930385 (`runs/first_full_pass.rst`, and
`runs/top_routing.rst` for the top's routing at 9174775 to 22904dd);
sign-off figures are those of `signoff run`, recorded in `runs/signoff.csv`.
The analog partition was rebuilt from its routed database by the ECO stage
at 22904dd (useful skew on one clock gate); `signoff run --only slack` on the
new build passes (setup +1.1 ps at SS, hold +8.7 ps at FF), and its other
figures below are those of the whole run on the build before.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, in each partition's sign-off run |
| Beam request to first element word | 11 cycles | 9 | same |
| Setup, lane | 0 ps | +33.1 ps | `signoff run`, lane |
| Hold, lane | 0 ps | -14.0 ps, 9 SRAM write-data pins (FF) | same |
| Setup, analog partition | 0 ps | +1.1 ps (SS, func; was -14.0 ps before the ECO's useful skew) | `signoff run --only slack`, analog rebuilt at 22904dd |
| Hold, analog partition | 0 ps | +8.7 ps | same |
| Setup / hold, top A0 | 0 ps | -74.4 / -44.0 ps routed, after the ECO stage (flow's extraction) | flow, A0, run top-a0-3 |
| Setup / hold, top B0 | 0 ps | -306.5 / -81.1 ps at global route (flow's estimate) | flow, B0, run top-b0-3 |
| Utilization, lane / analog | 53% / 48% | 54.2% / 48.9% routed | `scripts/check_floorplan.py` on `6_final.odb` |
| SLVT share | at most 32% | lane 6.8%, analog 8.3%, top 5.3% (A0) | same, top A0 on its final database |
| Plain channels at the top | at most 12 um | 11.86 um | same, A0 final database |
| Keep-out 20 x 20 um | no cells, no M1-M5 shapes | 0 cells, 0 shapes | same |
| B0 refit | only the north edge moves | 0 changes | same, `--reference` A0 |
| Scan chains | every chain shifts | lane 4 of 4, analog 4 of 4 | `scripts/scan_flush.sh` on the final netlists |
| Static IR drop, lane / analog | 1% | passes / passes | `signoff run` |
| DRC and LVS, lane / analog | clean | pass / pass | `signoff run` |
| Power, lane / analog | none stated | 24.8 / 25.7 mW on the workload | `signoff run` |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 17 / 28 and 19 / 29 and 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | above 97% at every level | `signoff --only coverage` (in CI) |

Figures that involve the SRAMs rest on their typical-only Liberty view with
a 10% derate and are estimates. The top's figures rest on partition timing
views written from the lane's global-route database and the analog
partition's routed one, so they are estimates too.

![lane](doc/images/inversion_lane_route.png) ![analog](doc/images/analog_weights_route.png)

The routed lane (80 x 229.5 um) and analog partition (115.5 x 94.5 um), and
below the top A0 and B0 at global route.

![A0](doc/images/bfw_top_a0_global_route.png) ![B0](doc/images/bfw_top_b0_global_route.png)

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
  shift simulation through every chain of each partition that fails on a
  broken chain.
- Clock trees at every level with the SRAMs on the register tree, and the
  top's tree balanced against the partitions' own trees and across clk and
  aclk (`flow/scripts/balance.tcl`).
- The partitions routed with no router violation, filled and streamed to
  GDS; an ECO stage on every routed database (`flow/scripts/eco.tcl`).
- The analog partition's whole sign-off run: every check passes but setup
  by 14.0 ps on one endpoint (`signoff/pending`).
- The project's own checks: floorplan and targets, scan shift, flat timing,
  B0 partition GDS comparison, the four-state reset check (`make signoff`
  runs them with every level's layout and sign-off).

### Open

- The top: no `signoff run`, no flat timing, no top scan flush
  and no B0 GDS comparison yet (rows in `signoff/pending`). A0 is streamed
  to GDS with the partitions merged; B0 has no GDS. The router's
  DRT-0073 is fixed (blockage clearance and pins on the top's tracks,
  `runs/top_routing.rst`), and both revisions route with no violation.
- The top's clock tree: the tree builder draws wires straight across
  partitions, which the top may cross only on M7, so global routing adds up
  to 321 ps on single leaf wires (A0: -264.4 ps setup at global route,
  -74.4 ps routed after the ECO stage's sizing). A trunk along the spine and
  the strips is needed; a trial with the clock pins on the spine did not
  help by itself.
- Lane: hold at FF misses by 14.0 ps on 9 SRAM write-data pins, and 72
  scan-enable pins of the output buffer see 401 ps of slew (limit 320); the
  other 25 checks of its sign-off run pass. The scan-enable net is one
  BUFx5 driving 98 loads (104 fF). The lane's detailed route takes
  about three hours at eight threads and an ECO edit routes it again, so its
  ECO stage passes the routed database through untouched.
- Analog partition: setup at SS missed by 14.0 ps on elem_ready into the
  enable of one output clock gate, whose clock pin is 160 ps ahead of the
  mean arrival that the port budget counts from. The ECO stage now delays
  that clock pin by one buffer, and sign-off's slack check passes on the
  rebuilt partition (+1.1 ps setup, +8.7 ps hold); its whole sign-off run is
  not made again.
- Hand-off views of the top (LEF, Liberty, netlist, SPEF) are not built yet.
- Size: the lane is 80 x 229.5 um rather than the planned 80 x 130 um,
  because of the whole-precoder buffer (`runs/turnaround.rst`), and the die
  is 205.848 x 640.170 um against the planned 206 x 436 um. The design
  holds 239,502 cells after repair (four lanes of 51,935, the analog
  partition's 14,043 and the top's 17,719, taps left out), against the
  plan's 122,000.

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

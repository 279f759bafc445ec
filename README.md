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

All four sign-off names pass: `inversion_lane`, `analog_weights`,
`bfw_top_A0` and `bfw_top_B0` each have SIGNOFF PASS from their own
`signoff run --record` at 3fd7c30, with B0's pending rows, which no
longer failed, taken out (the lane's layout from the rebuild, the
analog partition's ECO at 3fd7c30, the top's layout from 20603df): see the table below, whose figures come from those runs unless
a row says otherwise. The record is Closure on the Rebuilt Layouts (in
`runs/`), which goes on from Rebuild From an Empty Build.

- Inversion lane: **SIGNOFF PASS** (27 checks), on its database of the
  rebuild, run again because the top's RTL changed: setup +21.9 ps (SS),
  hold +10.0 ps (FF), IR drop 0.34%, 24.8 mW. Own checks: floorplan 7 of 7,
  scan flush 4 of 4 chains.
- Analog partition: **SIGNOFF PASS** (27 checks): setup +8.4 ps (SS), hold
  +10.1 ps (FF), IR drop 0.50%, 25.7 mW. Its ECO met the output slots'
  clock gates with the useful-skew buffers, and routed the net of the
  router's two markers at the calibration SRAM again with the SRAM's edge
  track closed beside them (3fd7c30), which the sign-off run before it had
  failed on. Own checks: scan flush 4 of 4 chains; floorplan 6 of 7, its
  utilization is 51.5% against 48% +/- 3 (see Open).
- Top A0: **SIGNOFF PASS** (30 checks, the levels check on the two
  partitions' runs among them): setup +32.5 ps (SS), hold +10.4 ps (FF),
  IR drop 1.30% (VSS; VDD 0.88%), 132.4 mW with its partitions, die
  131,777.7 um2.
- Top B0: **SIGNOFF PASS** (30 checks): setup +21.1 ps (SS), hold +7.4 ps
  (FF), IR drop 1.30% (VSS; VDD 0.88%), 132.5 mW, die 125,188.7 um2.
- Own checks of the top on the same databases: floorplan A0 and B0 (with
  the B0 refit against A0) pass; scan flush 24 of 24 chains in each; the
  hand-off views of both revisions read back; the B0 comparison 22 of 22;
  the four-state check passes. Flat timing passes for B0 and fails for A0
  by 6.8 ps of setup and 1.0 ps of hold at SS on paths between the top
  and the lanes (see Open).

The RTL changed once more, with its report as the reason (20603df): the
counters carry through a registered low-half flag (RTL freeze, below).

Release 1.0 is not made, and no single `make signoff` from an empty build
has run to its end: the levels were run stage by stage over two sessions.

Figures name their run. Sign-off figures are those of `signoff run
--record`, in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, in every sign-off run |
| Beam request to first element word | 11 cycles | 9 | same |
| Setup / hold, lane | 0 ps | +21.9 ps (SS) / +10.0 ps (FF) | `signoff run`, SIGNOFF PASS |
| Setup / hold, analog partition | 0 ps | +8.4 ps (SS) / +10.1 ps (FF) | `signoff run`, SIGNOFF PASS |
| Setup / hold, top A0 | 0 ps | +32.5 ps (SS) / +10.4 ps (FF) | `signoff run`, SIGNOFF PASS |
| Setup / hold, top B0 | 0 ps | +21.1 ps (SS) / +7.4 ps (FF) | `signoff run`, SIGNOFF PASS |
| Clock skew at the top's port registers | 5% of the period | A0 22.8 ps, B0 25.3 ps (clk, SS) | `signoff run`, clocks |
| Die area | at most 131,778 um2 | A0 131,777.7 um2 (205.848 x 640.170 um); B0 125,188.7 um2 | `signoff run`, goals |
| Utilization, lane / analog | 53% / 48% | lane 55.1%; analog 51.5% (over the check's +/- 3, see Open) | `scripts/check_floorplan.py` on `6_final.odb` |
| SLVT share | at most 32% | lane 6.6%, analog 7.7%, A0 7.3%, B0 7.9% | same |
| Plain channels at the top | at most 12 um | 11.86 um (A0 and B0) | same |
| Keep-out 20 x 20 um | no cells, no M1-M5 shapes | 0 cells, 0 shapes (A0 and B0) | same |
| Scan chains | every chain shifts | lane 4 of 4, analog 4 of 4, A0 24 of 24, B0 24 of 24 | `scripts/scan_flush.sh` on the final netlists |
| Static IR drop | 1% a partition, 2% at the top | lane 0.34%, analog 0.50%, A0 and B0 1.30% (VSS; VDD 0.88%) | `signoff run` |
| DRC and LVS | clean | pass at every level (the top with its partitions merged); 0 router markers | `signoff run` |
| B0 views against A0 | pins kept, north edge 5% lower, partitions unchanged | 22 of 22 pass (hand-off views of both revisions) | `scripts/check_b0_gds.py` on the hand-off views |
| Hand-off views | read back without a missing pin or arc | A0 pass, B0 pass | `make ... handoff` |
| Flat timing (all levels linked) | 0 ps | A0 FAIL at SS: setup -6.8 ps, hold -1.0 ps (FF passes); B0 passes, +10.3 ps / +9.6 ps | `scripts/flat_timing.sh` |
| Power | none stated | lane 24.8 mW, analog 25.7 mW, A0 132.4 mW and B0 132.5 mW with their partitions | `signoff run` |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 16 / 28 and 19 / 29 and 20 | `signoff run` |
| Line and branch coverage | 90% | above 97% at every level | `signoff --only coverage` (in CI) |

Figures that involve the SRAMs rest on their typical-only Liberty view with
a 10% derate and are estimates.

![lane](doc/images/inversion_lane_route.png) ![analog](doc/images/analog_weights_final.png)

The routed lane of the rebuild (80 x 229.5 um, its `6_route.odb`, before
the ECO, which changed 15 cells) and the final analog partition
(115.5 x 94.5 um, `6_final.odb` at 3fd7c30), and below the final A0 and B0
(`6_final.odb` at 20603df and 3fd7c30), top cells blue, partitions
outlined.

![A0](doc/images/bfw_top_a0_final.png) ![B0](doc/images/bfw_top_b0_final.png)

### RTL freeze

The RTL was frozen at 6930385. Three changes followed, each with its report
as the reason: the register read multiplexer's output is registered
(4bf3e8e; Closure Runs, section 4), since the read path crossed the die in
one cycle, so a register access is answered four clk cycles after it is
taken (Interface, section 4); the multiplexer reads copies of the three
counters (fab6751; Rebuild From an Empty Build, section 4); and each
counter carries through a registered low-half flag (20603df; Closure on
the Rebuilt Layouts, section 2), with the same count in every cycle. The
bench, mutants and coverage pass on each; the last one also has a unit
bench of its own (`tests/unit/top/counter.sh`).

### Closed

- Specification, interface and review table (`doc/`), bit-accurate reference
  model (`model/`), full RTL of every level at full size, all 12 SRAMs behind
  wrappers; the self-checking top-level bench with 12 runs, all passing.
- Full scan at every level and a shift simulation through every chain.
- Clock trees at every level; the top's clock on a trunk along its channels
  (`flow/scripts/trunk.tcl`).
- Every level rebuilt from an empty build with the committed flow, from
  synthesis, to its final database, GDS and its own `signoff run`
  (verdicts in Status).
- Global routing repairs hold to 15 ps, above the ECO's 10 ps, so the
  routed lane needed no hold buffer of its own ECO (Rebuild, section 3).
- A partition's abstract no longer depends on its stage (implant
  blockages over the whole outline), so new partition views change the
  top's timing views alone and leave its layout as it is.
- The ECO stage judges its own result: each round times its input on its
  own extraction at SS and FF and clock slew at TT, edits, routes the
  changed nets, and the next round judges the result; misses left after the
  last editing round fail the stage (`flow/scripts/eco.sh`). It failed the
  analog partition on a 11.1 ps miss rather than pass it on. Its slew
  repair works from the extraction (drivers of pins over the limit get a
  larger drive, and its own new buffers at least a BUFx4's), and it judges
  the router's markers of its input and routes their nets again, with a
  hard block's edge track closed beside a marker (Closure on the Rebuilt
  Layouts, sections 4 and 5).
- The counter carries: no counter path stands among the ten worst of
  either revision at any stage since 20603df.
- Every timing session of the flow reads parasitics before constraints, so
  the port reference register is picked as sign-off picks it.
- Flat timing measures the port budgets from the top's own registers, as
  the top's sign-off does.
- Hand-off views and the B0 comparison scripts (`make ... handoff`,
  `scripts/check_b0_gds.py`); integration notes with the north edge section
  (Integration Notes, section 12). The acceptance of the B0 abstract by the
  north neighbor's owner is outside this repository.
- CI runs its checks in three chains side by side: 12 of 12 passed on a
  clean clone of 3fd7c30 in 9 min 41 s, under the aim of 20 minutes (the
  commits after it change documents, records and the pending list only).

### Open

- Flat timing of A0 fails at SS by 6.8 ps of setup (`lambda[12]` to
  `u_lane1/lambda_q[12]`, 4 endpoints in lanes 1 and 3) and 1.0 ps of
  hold (`u_lane1/sts_drops[6]` to `u_regs.lane_drops_q[22]`); FF passes,
  and B0 passes (+10.3 ps / +9.6 ps). The lane's timing view gives each
  input pin one scalar setup and hold value, so the 263.2 ps slew that the
  top drives into `lambda[12]` (one INVx2 for four lanes) is charged to the
  lane's input delay cells in flat timing only. Next: hold the top's slew
  into partition pins to what the views assume, or write the views with
  slew-dependent constraints. Listed in `signoff/pending`.
- Slew into the partitions: on A0's final database, 449 partition input
  pins (scan inputs left out) see over 200 ps at SS, the worst 355.7 ps,
  and the lanes' scan inputs up to 1,476.9 ps, above the 320 ps limit of
  the cells behind them. The partitions' timing views carry no slew limit
  on their pins, so neither the top's repair nor its sign-off sees these
  nets; this is also the cause of A0's flat-timing miss above (a probe
  after the sign-off runs, Closure on the Rebuilt Layouts, section 6).
- Analog utilization: 51.5% on its final database against 48% +/- 3 in
  the floorplan check (the rebuilt ECO and global route added hold delay
  cells); the check fails on it. The sign-off run has no such bar.
- A single `make signoff` from an empty build has not run to its end: the
  levels were laid out stage by stage over two sessions, and the top's
  first ECO rounds judged the analog partition's views from its routed
  database before its ECO (Closure on the Rebuilt Layouts, section 1).
- Release 1.0 is not made.
- The top's clock insertion (about 760 ps at SS) is derated on both sides
  of every path between its taps, since each tap's delay cells sit on its
  own branch; sharing them was not built (Closure on the Rebuilt Layouts,
  section 3).
- Size: the lane is 80 x 229.5 um rather than the planned 80 x 130 um,
  because of the whole-precoder buffer (Precoder Turnaround and the Lane
  Output Buffer), and the die is 205.848 x 640.170 um against the planned
  206 x 436 um.

## Use

The tools are the machine's: Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the installed `signoff` command,
which is the project's sign-off; only its SIGNOFF PASS counts.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command): `signoff run --only lock,design,bench,mutants,coverage` on every level, the four-state reset check, the counters' unit bench, `signoff run --early` on every level, the lane through global placement with its floorplan check |
| `make signoff` | every level from RTL to GDS, `signoff run` on each, and the project's own checks; hours |
| `make lane-place`, `make analog-finish` | one level through a stage (`flow/flow.mk`) |
| `make scan-flush-analog_weights`, `make scan-broken-analog_weights` | the scan shift simulation of a level, and the same run on a broken chain, which must fail |
| `bash scripts/flat_timing.sh` | flat timing of the top with each level's netlist and parasitics |
| `make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=B0 place` | the top in a revision |
| `make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=A0 handoff` | the hand-off views of a revision, in `build/handoff/A0`, read back |
| `bash tests/unit/lane/run.sh` | the lane's unit bench against the model |
| `bash tests/unit/top/counter.sh` | the register file's counters against plain 32-bit counts (`--break` must fail) |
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

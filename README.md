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

One `make signoff` ran on a clean clone of fd9df35, from an empty build,
with nothing set on the command line (One Make Signoff From an Empty
Build, in `runs/`). It started at 02:05 UTC. Both partitions reached their
final databases in under two hours and passed sign-off in that run. B0
reached its final database at 05:19. A0's ECO stage failed at 06:45 after
its six editing rounds, on -3.9 ps of setup and one endpoint under the
45 ps boundary hold margin, so the run stopped there (`FAIL  top layout
(A0 2, B0 0)`) and closure from one run is not shown yet.

- Inversion lane, clean run: **SIGNOFF PASS** (`signoff run --record` at
  fd9df35): setup +16.1 ps (SS), hold +2.3 ps (FF), IR drop 0.37%,
  24.8 mW. Own checks: floorplan 7 of 7, scan flush 4 of 4 chains. The
  lane now takes 1 h 39 min to its final database (about 4 hours before),
  since its ECO finds nothing to edit.
- Analog partition, clean run: **SIGNOFF PASS** (at fd9df35): setup
  +7.7 ps (SS), hold +7.1 ps (FF), IR drop 0.47%, 25.7 mW. Own checks:
  scan flush 4 of 4 chains; floorplan 6 of 7, its utilization is 51.5%
  against 48% +/- 3 (see Open).
- Top B0, clean run: final database at 05:19 after two editing ECO rounds.
  A `signoff run` of it in a folder of its own (without `--record`)
  passed every check but `record`, which compares the figures with
  `runs/signoff.csv` and failed only because they differ from the earlier
  B0 run's: setup +0.6 ps (SS), hold +10.3 ps (FF), IR drop 1.29% (VSS;
  VDD 0.88%), 132.4 mW, die 125,188.7 um2, DRC and LVS pass. Its worst
  setup path is elem_ready into the element skid registers (see Open).
  Flat timing of it passes: +0.6 ps setup and +9.8 ps hold at SS, +7.1 ps
  hold at FF. The run's own `--record` sign-off of B0 did not run, since
  the run stopped at A0.
- Top A0, clean run: **not laid out to the end**. ECO rounds 1 to 6 each
  edited, with setup at -64.4, -30.6, -7.5, -15.2, -5.1 and -4.1 ps at
  the start of each round, and round 7 failed the stage at -3.9 ps. The
  failing path, elem_ready into `elem_data[106]` of the element skid
  registers, carried one hold cell from each of rounds 2 to 5 (a BUFx2
  and three HB1xp67, 18.5 to 30.7 ps each) on the D pin that the path
  shares with the analog partition's element data (see Open).
- Earlier layouts, signed off in Slew-Aware Partition Views and unchanged:
  A0 **SIGNOFF PASS** at f1a8362 (setup +32.8 ps, hold +10.5 ps, IR drop
  1.30%, 132.4 mW, die 131,777.7 um2) and B0 **SIGNOFF PASS** at 74d5075
  (+30.0 ps, +10.2 ps, 1.30%, 132.5 mW), both with flat timing, floorplan,
  scan flush, hand-off and B0 comparison passing. They were laid out stage
  by stage, with ECO rounds continued from the command line.

The tests changed after fd9df35 (5278a87): two new tests catch two more
lane mutants. `signoff run --only design,bench,coverage,mutants` at
5278a87 passes on every level (One Make Signoff From an Empty Build,
section 6). The bench and mutant figures in the table are from that run.

`signoff/pending` is empty. Release 1.0 is not made.

Figures name their run. Sign-off figures are those of `signoff run
--record`, in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, in every sign-off run |
| Beam request to first element word | 11 cycles | 9 | same |
| Setup / hold, lane | 0 ps | +16.1 ps (SS) / +2.3 ps (FF) | clean run at fd9df35, SIGNOFF PASS |
| Setup / hold, analog partition | 0 ps | +7.7 ps (SS) / +7.1 ps (FF) | clean run at fd9df35, SIGNOFF PASS |
| Setup / hold, top A0 | 0 ps | +32.8 ps (SS) / +10.5 ps (FF) | `signoff run` at f1a8362, SIGNOFF PASS |
| Setup / hold, top B0 | 0 ps | +30.0 ps (SS) / +10.2 ps (FF); clean run +0.6 ps / +10.3 ps | `signoff run` at 74d5075, SIGNOFF PASS; clean run's database, `signoff run` without `--record` |
| Clock skew at the top's port registers | 5% of the period | A0 22.7 ps, B0 32.3 ps (clk, SS) | `signoff run`, clocks |
| Die area | at most 131,778 um2 | A0 131,777.7 um2 (205.848 x 640.170 um); B0 125,188.7 um2 | `signoff run`, goals |
| Utilization, lane / analog | 53% / 48% | lane 55.1%; analog 51.5% (over the check's +/- 3, see Open) | `scripts/check_floorplan.py` on `6_final.odb` |
| SLVT share | at most 32% | lane 6.6%, analog 7.7%, A0 7.3%, B0 7.9% | same |
| Plain channels at the top | at most 12 um | 11.86 um (A0 and B0) | same |
| Keep-out 20 x 20 um | no cells, no M1-M5 shapes | 0 cells, 0 shapes (A0 and B0) | same |
| Scan chains | every chain shifts | lane 4 of 4, analog 4 of 4, A0 24 of 24, B0 24 of 24 | `scripts/scan_flush.sh` on the final netlists |
| Static IR drop | 1% a partition, 2% at the top | lane 0.37%, analog 0.47% (clean run); A0 and B0 1.30% (VSS; VDD 0.88%), clean B0 1.29% | `signoff run` |
| DRC and LVS | clean | pass at every level (the top with its partitions merged); 0 router markers | `signoff run` |
| B0 views against A0 | pins kept, north edge 5% lower, partitions unchanged | 22 of 22 pass (hand-off views of both revisions) | `scripts/check_b0_gds.py` on the hand-off views |
| Hand-off views | read back without a missing pin or arc | A0 pass, B0 pass | `make ... handoff` |
| Flat timing (all levels linked) | 0 ps | A0 +26.8 ps / +27.3 ps at SS, +171.5 ps / +10.1 ps at FF; B0 +26.8 / +10.1 ps at SS, +167.7 / +10.1 ps at FF; clean run's B0 +0.6 / +9.8 ps at SS, +151.7 / +7.1 ps at FF | `scripts/flat_timing.sh` on the final databases |
| Power | none stated | lane 24.8 mW, analog 25.7 mW, A0 132.4 mW and B0 132.5 mW with their partitions | `signoff run` |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 16 / 30 and 19 / 29 and 20 | `signoff run --only design,bench,coverage,mutants` at 5278a87 |
| Line and branch coverage | 90% | above 97% at every level | `signoff --only coverage` (in CI) |

Figures that involve the SRAMs rest on their typical-only Liberty view with
a 10% derate and are estimates.

![lane](doc/images/inversion_lane_route.png) ![analog](doc/images/analog_weights_final.png)

The routed lane of the rebuild (80 x 229.5 um, its `6_route.odb`, before
the ECO, which changed 15 cells) and the final analog partition
(115.5 x 94.5 um, `6_final.odb` at 3fd7c30), and below the final A0 and B0
of Slew-Aware Partition Views (`6_final.odb`, A0 after ECO round 9 and B0
after round 6; the B0 picture is byte for byte that of its database
before), top cells blue, partitions outlined.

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
- The partitions' timing views carry the slew at each input pin (check
  values as tables over 5 to 300 ps), the partitions' own 5% derates in
  their check values, and a 300 ps limit on every input pin that the top's
  repair and sign-off hold (`flow/top/views.tcl`). The top's sign-off and
  flat timing now agree within a few ps on paths into the partitions (A0:
  -9.4 ps against -6.8 ps flat on the databases before), and no partition
  input pin of either revision is over 300 ps (the lanes' scan inputs had
  read up to 1,476.9 ps). Paths from partition outputs keep a hold margin
  in the ECO for the view's single arc (45 ps; B0 30 ps, see Open).
- The ECO's slew repair splits the loads of a net whose driver has no
  larger drive into groups of at most eight, each behind its own buffer.
- The lane's global route derates M2 and M3 further and repairs with 15%
  slew and 10% capacitance margins: its detailed route took 1 h 14 min
  (1 h 44 min before), and its ECO found nothing to edit, so the lane
  reaches its final database in 1 h 39 min (One Make Signoff From an
  Empty Build, section 2).
- `make signoff` runs the levels side by side: both partitions, then both
  revisions of the top with the partitions' sign-off runs beside them,
  then the top's sign-off runs and own checks (`scripts/signoff.sh`).
- Two more lane mutants are caught: each full-scale estimate holds one far
  user, whose small Cholesky pivot the reciprocal square root normalizes
  by four or more bit pairs, and `skew_tags` checks that one lane sends
  precoders at most 2,120 cycles apart under full load.
- CI runs its checks in three chains side by side: 12 of 12 passed on
  clean clones of 5278a87 (11 min 15 s, beside layout runs) and of
  557ae04 (9 min 42 s), under the aim of 20 minutes (the commit after it
  changes the README only).

### Open

- The clean run's A0 failed its ECO stage. At a 45 ps boundary hold
  margin, each round put a delay cell for hold on a path from the analog
  outputs onto the element skid registers' D pins, which the elem_ready
  select path shares; sizing then met setup, and the reroute took it back
  (setup -7.5, -15.2, -5.1, -4.1 and -3.9 ps at the start of rounds 3 to
  7). This is the mechanism that drove the earlier B0 at 45 ps to
  -36.3 ps; the clean B0 ran at 30 ps and passed, with +0.6 ps on the same
  path. The ECO now puts such a cell on the path's input pin nearest its
  endpoint that keeps the ECO's 60 ps of setup (on `elem_data[116]` the
  AO21 input from the analog partition had 508 ps, the D pin 40.6 ps).
  That change came after the run (see the record, section 7), so one
  `make signoff` has to run again.
- The test_mode port drives one INVx1 211 um away with no input buffer:
  at 300 ps on the port that pin reads 492.6 ps, so the block's hand-off
  views limit its own inputs to 100 ps. An input buffer at the port is the
  fix; not built.
- One `make signoff` has not passed from an empty build. The partitions
  now take under two hours and the top's layout about three (A0's six
  ECO rounds 2 h 20 min of it), and the sign-off runs and own checks
  follow, so the whole run fits a session only if A0's ECO closes in
  fewer rounds.
- Release 1.0 is not made.
- Four mutants survive the top's bench in both revisions' sign-off runs
  (the check passes on its count): the `count_event[1]` condition of the
  counters' low-half flag (`rtl/top/top_regs.sv`, line 172), and in the
  lanes `rst_q` in the CMAC's read valid (`lane_cmac.sv`, 112), the
  `write_sample == 0` compare of the output tag store (`lane_output.sv`,
  79) and `load_step` of the sequencer's fetch (`lane_sequencer.sv`, 698).
  The first only shows once PRECODERS passes 65,535, and no register
  access can preset a counter. At the sustained rate of four precoders in
  2,021 cycles that takes about 33.1 million cycles, some 8 minutes of RTL
  simulation at the bench's 67,000 cycles a second, against 40 s for all
  runs together. A copy of `top_regs.sv` with that fault made by hand
  fails the counters' unit bench (in CI), with 224,988 of its 300,000
  cycles wrong. The three in the lanes change no output in func, so no
  test at the pins can catch them. With `test_mode` at 0 a lane's reset
  lasts at least two cycles, whatever the pulse at the pin, and the CMAC's
  read valid takes a 0 at the second reset edge because the sequencer's
  step valid was cleared at the first. It shows only after a one-cycle
  reset with `test_mode` at 1, which is below the 16-cycle minimum. The
  tag of a precoder does not change over the four samples of its first
  beat, so storing it at each of them stores the same value. The fetch's
  last-read flag differs only when a step next to the last estimate read
  of a subband (chain 11, user 7, k = 6 or 7) stalls, and there only the
  claim of a buffer credit, at k = 0, can stall a step. Monitors of these
  conditions in copies of the three files, over the twelve bench runs, saw
  the read valid differ 65 times inside a reset (once in `u_lane2`) and
  never reach the next stage, and the other two conditions never arose.
  In the partitions' own runs at 5278a87, lane mutant 105 (a busy term
  that another always covers) and analog mutant 26 (a reset value that
  the top never exposes) survive, for the reasons in One Make Signoff
  From an Empty Build, section 6.
- Analog utilization: 51.5% on its final database (the clean run too)
  against 48% +/- 3 in the floorplan check; the check fails on it. Hold
  repair's cells are 371.5 um2 of its 2,370.5 um2 of cells (3,634
  HB4xp67 delay cells and 8 buffers), more than the allowance for hold
  buffers on macro inputs with which the floorplan sizes the core
  (`HOLD_BUFFERS`). A larger allowance widens the partition and the die;
  which paths take the delay cells, and whether fewer larger ones serve,
  was not read. The sign-off run has no such bar.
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

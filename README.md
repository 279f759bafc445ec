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
`signoff run --record`. The partitions' runs are those of 3fd7c30 (their
layouts are unchanged since). The top's runs are new, A0's at f1a8362
and B0's at 74d5075 (the commits between them change the ECO's slew
repair and the hand-off rule only), on
timing views of the partitions that now carry the slew at each input pin
and the partitions' own derates in their check values, with a 300 ps limit
on every input pin (Slew-Aware Partition Views, in `runs/`): both
revisions went on from their earlier ECO databases through more ECO
rounds, and flat timing with every level linked now passes in both. The
table below takes its figures from those runs unless a row says otherwise.

- Inversion lane: **SIGNOFF PASS** (27 checks, at 3fd7c30): setup +21.9 ps
  (SS), hold +10.0 ps (FF), IR drop 0.34%, 24.8 mW. Own checks: floorplan
  7 of 7, scan flush 4 of 4 chains.
- Analog partition: **SIGNOFF PASS** (27 checks, at 3fd7c30): setup
  +8.4 ps (SS), hold +10.1 ps (FF), IR drop 0.50%, 25.7 mW. Own checks:
  scan flush 4 of 4 chains; floorplan 6 of 7, its utilization is 51.5%
  against 48% +/- 3 (see Open).
- Top A0: **SIGNOFF PASS** (30 checks, the levels check on the two
  partitions' runs among them): setup +32.8 ps (SS), hold +10.5 ps (FF),
  IR drop 1.30% (VSS; VDD 0.88%), 132.4 mW with its partitions, die
  131,777.7 um2.
- Top B0: **SIGNOFF PASS** (30 checks): setup +30.0 ps (SS), hold
  +10.2 ps (FF), IR drop 1.30% (VSS; VDD 0.88%), 132.5 mW, die
  125,188.7 um2. Its last ECO rounds ran with 30 ps of hold margin on
  paths from partition outputs rather than the flow's 45 ps (see Open).
- Own checks of the top on the same databases: floorplan A0 12 of 12 and
  B0 13 of 13 (with the refit against A0); scan flush 24 of 24 chains in
  each; flat timing passes in both (A0: +26.8 ps setup and +27.3 ps hold
  at SS, +10.1 ps hold at FF; B0: +26.8 ps, +10.1 ps and +10.1 ps); the
  hand-off views of both revisions read back; the B0 comparison 22 of 22.

`signoff/pending` is empty: its last row, flat timing of A0, passes now.
Release 1.0 is not made, and no single `make signoff` from an empty build
has run to its end (see Open).

Figures name their run. Sign-off figures are those of `signoff run
--record`, in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, in every sign-off run |
| Beam request to first element word | 11 cycles | 9 | same |
| Setup / hold, lane | 0 ps | +21.9 ps (SS) / +10.0 ps (FF) | `signoff run`, SIGNOFF PASS |
| Setup / hold, analog partition | 0 ps | +8.4 ps (SS) / +10.1 ps (FF) | `signoff run`, SIGNOFF PASS |
| Setup / hold, top A0 | 0 ps | +32.8 ps (SS) / +10.5 ps (FF) | `signoff run` at f1a8362, SIGNOFF PASS |
| Setup / hold, top B0 | 0 ps | +30.0 ps (SS) / +10.2 ps (FF) | `signoff run` at 74d5075, SIGNOFF PASS |
| Clock skew at the top's port registers | 5% of the period | A0 22.7 ps, B0 32.3 ps (clk, SS) | `signoff run`, clocks |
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
| Flat timing (all levels linked) | 0 ps | A0 +26.8 ps / +27.3 ps at SS, +171.5 ps / +10.1 ps at FF; B0 +26.8 / +10.1 ps at SS, +167.7 / +10.1 ps at FF | `scripts/flat_timing.sh` on the final databases |
| Power | none stated | lane 24.8 mW, analog 25.7 mW, A0 132.4 mW and B0 132.5 mW with their partitions | `signoff run` |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 16 / 28 and 19 / 29 and 20 | `signoff run` |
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
- CI runs its checks in three chains side by side: 12 of 12 passed on
  clean clones of 74d5075 (10 min 9 s, beside a sign-off run) and of
  fcae2de (10 min 5 s), under the aim of 20 minutes (the commit after it
  changes this line only).

### Open

- B0's last ECO rounds ran with 30 ps, not 45 ps, of hold margin on paths
  from partition outputs (`ECO_BOUNDARY_HOLD_MARGIN=30` on the command
  line). At 45 ps the ECO put delay cells on 161 skid-register inputs that
  the elem_ready select path shares, and its setup then fell to -36.3 ps
  over three rounds: the delay-cell step asks a path for 30 ps of setup
  room (plus 15 ps a size), less than the routed cell and the reroute
  took. Flat timing of B0 passes at 30 ps (+10.1 ps hold at SS and FF).
  Next: put such a delay cell on the branch that only the short path uses
  (the analog output's input of the AO21) and ask the ECO's full setup
  margin of it (Slew-Aware Partition Views, section 3).
- The test_mode port drives one INVx1 211 um away with no input buffer:
  at 300 ps on the port that pin reads 492.6 ps, so the block's hand-off
  views limit its own inputs to 100 ps. An input buffer at the port is the
  fix; not built.
- A single `make signoff` from an empty build has not run to its end. The
  lane alone takes about 4 hours to its final database (detailed routing
  1 h 44 min at 8 threads, then an ECO round whose reroute took 1 h 46 min
  for 15 cells of slew repair), and the whole run about 8 hours, over a
  session. A trial of the lane's global routing with M2 and M3 derated
  further and a slew margin in its repair took its first two
  detailed-routing passes in 41 min against 56 min (1,733 markers left
  against 2,301), and was stopped there; whether it ends clean, its
  timing and whether it spares the lane's ECO its reroute were not
  measured (Slew-Aware Partition Views, section 6).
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
- Analog utilization: 51.5% on its final database against 48% +/- 3 in
  the floorplan check (the rebuilt ECO and global route added hold delay
  cells); the check fails on it. The sign-off run has no such bar.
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

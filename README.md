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

**Every level at head is SIGNOFF PASS:** the lane, the analog partition
and both revisions of the top with their late changes. Head mends three
faults of release 1.1 (Open-Subband Copy, Clock-Pin Offset and Reserved
Beam Bits, in `runs/`):

- A subband left open in a lane's fill bank no longer holds back the
  complete subbands beside it: at a bank swap the lane copies the open
  beats to the new fill bank (Specification, section 6.1). The bench runs
  the cases that failed before, and the 64-subband turnaround stays at
  31,208 cycles with a 65th subband paused behind it.
- The offset between the `clk` and `aclk` pins is budgeted at 50 ps,
  early or late, on every path between the clocks, in the func SDC that
  the flow, sign-off and flat timing read (Integration Notes, section 4).
- The reserved beam bits [31:22] are dropped at the top's beam port; the
  pins stay as unread inputs.
- The channel between the analog partition and the lower lanes is 9.84 um
  (the others 12 um), so that the taller lanes fit the A0 outline of
  205.848 x 640.170 um again (`flow/top/floorplan.py`).
- Every first row rail beside a partition meets the top grid's M5 straps
  of its net (bcae76b): the halo of a mirrored lane is given in its own
  frame, and `flow/top/first_rails.tcl` draws the straps that `pdngen`
  stops one rail short on to that rail and stops the flow if one still
  misses. Before, the first row above the lower lanes was fed only along
  its rails, and B0's static VSS drop there was 2.24%, over the 2% limit;
  now 0.27% (section 14 of the record).

Head's layout was built on a fourth machine: the partitions from an
empty build at 0bcba90 (sections 10 to 12 of the record), both tops from
the power grid on at bcae76b, and their late changes (scripts as at
616c603), with the make targets and steps that `make signoff` runs and
`signoff run --record` (section 14). The figures below come from those runs.

- Inversion lane: **SIGNOFF PASS** (27 checks, `--record`, every figure
  equal to the recorded ones): setup +3.4 ps (SS), hold +3.4 ps (FF), IR
  drop 0.46% (VDD), 24.9 mW, die 79.92 x 230.58 um. Floorplan 7 of 7
  (54.9%), scan flush 4 of 4 chains.
- Analog partition (RTL and scripts as release 1.1): **SIGNOFF PASS**
  (28 checks, `--release`, every figure equal to the recorded ones).
- Top A0 with the late change: **SIGNOFF PASS** (31 checks, `--record`,
  the `[frozen]` table against the frozen top included): setup +28.4 ps
  (SS), hold +10.5 ps (FF), IR drop 1.29% (VDD; VSS 1.02%), 132.6 mW,
  clock slew 35.9 ps at TT, die 205.848 x 640.170 um (131,777.7 um2).
  Floorplan 12 of 12, scan flush 24 of 24, inputs at 300 ps pass (closest
  307.5 ps), flat timing passes (+28.41 ps / +17.43 ps at SS, +3.44 ps
  hold at FF), hand-off views written and read back.
- Top B0 with the late change: **SIGNOFF PASS** (31 checks, `--record`):
  setup +31.1 ps (SS), hold +10.6 ps (FF), IR drop 1.29% (VDD; VSS
  1.02%), 132.4 mW, clock slew 35.6 ps at TT, die 205.848 x 608.161 um
  (125,188.7 um2). Floorplan against A0 13 of 13, scan flush 24 of 24,
  inputs at 300 ps pass (closest 318.0 ps), flat timing passes (+32.43 ps
  / +17.43 ps at SS, +3.44 ps hold at FF), hand-off views written and
  read back.
- Paths between `clk` and `aclk` with the 50 ps pin offset, in flat
  timing: worst hold +11.6 ps (A0, aclk to clk) and +11.2 ps (B0, clk to
  aclk) at FF; worst setup +114.5 ps (A0) and +46.9 ps (B0) at SS. The
  crossing check fails, as it should, with release 1.1's func SDC, which
  lacks the offset (run on the third machine's A0).
- B0's hand-off views against A0's: 22 of 22 pass (`scripts/check_b0_gds.py`).

`SIGNOFF_BAR=--release make signoff` then ran on these databases
(section 15): the partitions passed with every figure equal to the
recorded ones, the late changes repeated, and the own checks passed; the
tops' sign-off runs started before the partitions' had ended and failed
on that (mended at 148ac30). Run again with `--release`, A0 is SIGNOFF
PASS with every figure equal to the recorded ones (32 checks); B0's run
was ended by the out-of-memory killer and not repeated.

Head is not yet a release: its layout was not made by one uninterrupted
`make signoff` (under Open). Release 1.1 below is the last release.

### Release 1.1

**Release 1.1 is commit 5ba1224.** It was made by one uninterrupted `make
signoff` on a clean clone of that commit, with an empty build folder and
nothing set on the command line (Release 1.1: The Input-Buffer Late Change
From an Empty Build, in `runs/`). The run started at 05:26 UTC and ended
at 11:24 UTC (5 h 58 min), with 27 steps passed and 0 failed. It laid
out every level, made the late change on each revision's frozen top (an
input buffer at each input whose first pin inside went over its limit with
300 ps at the port, `eco/`), and ran every sign-off with `signoff run
--release`, which judges every check and compares each figure with
`runs/signoff.csv`. `signoff/pending` was empty at that commit.

- Inversion lane: **SIGNOFF PASS** (27 checks): setup +15.0 ps (SS), hold
  +1.1 ps (FF), IR drop 0.37% (VDD), 24.7 mW. Floorplan 7 of 7, scan flush
  4 of 4 chains.
- Analog partition: **SIGNOFF PASS** (27 checks): setup +13.1 ps, hold
  +10.0 ps, IR drop 0.62% (VSS), 25.7 mW. Floorplan 7 of 7 (utilization
  47.9%), scan flush 4 of 4 chains.
- Top A0 with the late change (`bfw_top_eco_A0`): **SIGNOFF PASS** (31
  checks, the `[frozen]` table against the frozen top included): setup
  +19.4 ps, hold +10.6 ps, IR drop 1.28% (VDD; VSS 1.02%), 132.2 mW, die
  131,777.7 um2. Flat timing passes, floorplan 12 of 12, scan flush 24 of
  24 chains.
- Top B0 with the late change (`bfw_top_eco_B0`): **SIGNOFF PASS** (31
  checks): setup +30.1 ps, hold +9.9 ps, IR drop 1.28% (VDD; VSS 1.02%),
  132.3 mW, die 125,188.7 um2. Flat timing passes, floorplan against A0 13
  of 13, scan flush 24 of 24 chains.
- Inputs: every input of either revision takes 300 ps at its port with no
  pin inside over its limit (`scripts/input_slew.tcl`: INPUT SLEW PASS;
  closest 310.8 ps in A0 (`scan_in[21]`) and 317.2 ps in B0 (`scan_in[20]`), against 320 ps).
  The late change buffered the three inputs that failed on the frozen
  tops: `test_mode` (a BUFx6f at the pin and a BUFx6f repeater), `pc_ready`
  (BUFx6f) and `scan_in[22]` (BUFx2), four cells in each revision, seven
  nets routed again besides the clock nets under Open.
- Hand-off views of both revisions come from the late change's databases
  and limit every input to 300 ps, with check tables over 5 to 300 ps, as
  the partitions' do (before: 100 ps). They were built in the run and read
  back (GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC of
  each mode, pin order), and B0's views against A0's pass 22 of 22.
- Every level repeats: the partitions' and A0's frozen databases are
  release 1.0's to the checksum (GDS but for its time stamps), B0's and
  both late changes' those of the stage-by-stage runs that their
  sign-off figures were recorded from.

**Release 1.0 is commit 380a10a** (Release 1.0: One Make Signoff From an
Empty Build): the same partitions and A0 frozen top, B0 with the other
side of a mirroring tie in its clock tree (setup +29.3 ps, hold +9.1 ps),
and hand-off views that limit every input to 100 ps.

In release 1.1 no level or target was left unsigned. What stays open
at head, with its figure and cause, is under Open. The acceptance of the B0 abstract by the north
neighbor's owner is outside this repository.

Figures name their run. "Head" marks the runs listed under Status (the
`signoff run --record` of the lane and both late changes, the analog
partition's `--release`, and the own checks beside them);
`runs/signoff.csv` holds their figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, in every sign-off run |
| Beam request to first element word | 11 cycles | 9 | same |
| Setup / hold, lane | 0 ps | +3.4 ps (SS) / +3.4 ps (FF) | head, SIGNOFF PASS |
| Setup / hold, analog partition | 0 ps | +13.1 ps (SS) / +10.0 ps (FF) | head, SIGNOFF PASS |
| Setup / hold, top A0 (late change) | 0 ps | +28.4 ps (SS) / +10.5 ps (FF) | head (`bfw_top_eco_A0`, SIGNOFF PASS) |
| Setup / hold, top B0 (late change) | 0 ps | +31.1 ps (SS) / +10.6 ps (FF) | head (`bfw_top_eco_B0`, SIGNOFF PASS) |
| Clock slew at TT | 60 ps | lane 55.6 ps, analog 40.8 ps, A0 35.9 ps, B0 35.6 ps | head, `signoff run`, clocks |
| Die area | at most 131,778 um2 | A0 131,777.7 um2 (205.848 x 640.170 um), B0 125,189 um2 (205.848 x 608.161 um) | head, `signoff run`, goals |
| Utilization, lane / analog | 53% / 48% | lane 54.9%; analog 47.9% | `scripts/check_floorplan.py` on `6_final.odb`, head |
| SLVT share | at most 32% | lane 7.6%, analog 7.5%, A0 7.8%, B0 7.6% | same |
| Plain channels at the top | at most 12 um | 11.86 um in A0 and B0 (the analog channel 9.84 um) | same |
| Keep-out 20 x 20 um | no cells, no M1-M5 shapes | 0 cells, 0 shapes in A0 and B0 | same |
| Scan chains | every chain shifts | lane 4 of 4, analog 4 of 4, A0 and B0 24 of 24 | `scripts/scan_flush.sh` on the final netlists, head |
| Static IR drop | 1% a partition, 2% at the top | lane 0.46%, analog 0.62%, A0 and B0 1.29% (VDD; VSS 1.02%) | head, `signoff run` |
| DRC and LVS | clean | pass at every level; 0 router markers | head, `signoff run` |
| B0 views against A0 | pins kept, north edge 5% lower, partitions unchanged | 22 of 22 pass | `scripts/check_b0_gds.py` on the hand-off views, head |
| Hand-off views | read back without a missing pin or arc; every input at 300 ps | A0 and B0 pass | head, `make handoff-eco-A0`, `-B0` |
| Inputs at 300 ps | no pin inside over its limit | A0 and B0 pass, closest 307.5 ps (A0, `scan_in[23]`) and 318.0 ps (B0, `scan_in[22]`) against 320 ps; the frozen tops fail on 4 (A0) and 3 (B0) inputs | head, `scripts/input_slew.tcl` |
| Flat timing (all levels linked) | 0 ps | A0 +28.41 ps setup / +17.43 ps hold at SS, B0 +32.43 / +17.43 ps, both +3.44 ps hold at FF; paths between the clocks with the 50 ps offset +11.2 ps hold at worst (B0) | head, `scripts/flat_timing.sh` on the late change |
| Power | none stated | lane 24.9 mW, analog 25.7 mW, A0 132.6 mW and B0 132.4 mW with their partitions | head, `signoff run` |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 16 / 30 and 19 / 29 and 20 | head, `signoff run` |
| Line and branch coverage | 90% | above 97% at every level | `signoff --only coverage` (in CI) |

Figures that involve the SRAMs rest on their typical-only Liberty view with
a 10% derate and are estimates.

![lane](doc/images/inversion_lane_final.png) ![analog](doc/images/analog_weights_final.png)

The final lane at head (79.92 x 230.58 um) and the analog partition
(119.3 x 94.5 um), and below the final A0 and B0 at head, top cells blue,
partitions outlined. The lane's picture was drawn from the third
machine's `6_final.odb`, which the fourth machine's equals in every
recorded figure, and the tops' from the late changes of section 14 of
the record (`flow/scripts/image.tcl` and `image.py`); the analog partition's from
release 1.0's database, which head's analog partition equals in every
recorded figure.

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

- A subband left open in a fill bank no longer holds back the complete
  subbands beside it (2061a62, b847855): the banks swap as soon as the
  compute bank is read out, and the open beats are copied to the new fill
  bank. `bank_swap` runs the three cases of Open-Subband Copy, Clock-Pin
  Offset and Reserved Beam Bits (section 1), which fail on the RTL of
  release 1.1 and pass now (B's precoder 2,120 cycles after A's; all 64
  within 31,208 cycles with a 65th subband paused behind them). The
  lane mutant that survived the first two, made by hand in a copy of the
  RTL, fails the third.
- The offset between the clock pins has a budget of 50 ps, early or
  late, in the func SDC and the integration notes. Flat timing of both
  revisions at head times the paths between the clocks with it (worst
  hold +11.2 ps at FF), and its crossing check fails on release 1.1's
  SDC, which lacks it.
- Both tops at head are SIGNOFF PASS: B0's static VSS drop on the first
  row above the lower lanes fell from 2.24% to 0.27% with the grid of
  bcae76b, whose check fails on the former grid.
- The lane and the analog partition at head are SIGNOFF PASS, on two
  machines from empty builds with the same figures.
- The A0 die is back within its outline (205.848 x 640.170 um, 131,777.7
  um2) with the 9.84 um analog channel (46c428e), and `signoff/pending`
  is empty again.
- The late change places a repeater whose line crosses a partition beside
  it (616c603).
- The reserved beam bits no longer fill 60 flops of the top:
  `tests/unit/top/reserved_bits.sh` fails on the RTL of release 1.1 and
  passes now (in CI).
- The specification, interface, arithmetic and integration documents say
  when a subband opens, how late a register shows an event, how the
  reciprocal square root table rounds, how the beam latency is counted,
  which of a waiting read and write is served first (the write, unless AR
  came at an earlier edge to an idle slave, when the order is free), from
  which subband opening the drop counters and lane busy bits are timed,
  and six statements that disagreed with the design now agree with it.
- Release 1.1 (5ba1224): one uninterrupted `make signoff` from an empty
  build, with the late change on each revision after the frozen tops and
  every sign-off run with `--release`, passed all its steps: SIGNOFF PASS
  on the lane, the analog partition and both late changes, the input check
  refused on the frozen tops and passed on the late changes, and the
  hand-off views come from the late changes' databases with 300 ps on
  every input (Release 1.1: The Input-Buffer Late Change From an Empty
  Build). Every stage database of the run has the checksum of its
  reference: release 1.0's for the partitions and A0's frozen top, and
  for B0 and both late changes those of the runs whose sign-off figures
  were recorded. So the lane's detailed route and ECO, not run again at
  head before, repeat too, and B0's figures now come from a `make
  signoff`.
- Repeatable stages (3997864): `optimize_mirroring` gave one of two
  results in the session that had built the clock tree (two trunk buffers
  of the top, one lane flop), which is why clean runs of one commit
  differed. It now runs in a session of its own on the database of the
  last legal placement (`flow/scripts/mirror.tcl`), where it repeats
  (Repeatable Stages and the Input-Buffer Late Change, sections 1 and 2).
- The late change on the released top (`eco/`): input buffers at the
  three ports whose first pin was over its limit with 300 ps at the port,
  judged after its route as the closure ECO judges, with a sign-off
  configuration of its own and the input check that fails on the frozen
  databases (sections 3 to 5 of the same record). Two runs of it on the
  same A0 database gave the same database, netlist and GDS (but for its
  time stamps).
- Release 1.0 (380a10a): one uninterrupted `make signoff` from an empty
  build gave SIGNOFF PASS on all four names and passing own checks, and
  `signoff run --release` passes on each level (Release 1.0: One Make
  Signoff From an Empty Build). The partitions repeat the second clean
  run to the last digit. In the top's ECO stage, the edits of the first
  two rounds met setup and hold, the clock buffers of afb8dfc mended the
  far clock pins in rounds 2 and 3, and round 4 judged both revisions
  clean.
- The far clock pins were read: `scripts/clock_sinks.tcl` lists each
  register's distance from its leaf buffer at the tree stage and, as a
  trial, moves far pins to the nearest leaf of their tap (Release 1.0:
  One Make Signoff From an Empty Build, section 7).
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
- The ECO rounds, the final stage and the timing views of the partitions
  and of the hand-off (`flow/top/views.tcl`) read the constraints after
  their parasitics, so there the port reference register is picked as
  sign-off picks it. `flow/scripts/load.tcl` reads the constraints before
  any parasitics, and so do the later reads in `cts.tcl` and `route.tcl`,
  which come before the parasitics are estimated.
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
  in the ECO for the view's single arc (45 ps; B0 30 ps, for the reason in
  Slew-Aware Partition Views, section 3).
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
- The analog floorplan allows six HB4xp67 delay cells on each SRAM input,
  the cell and about the count that hold repair uses (1512acb). Its
  utilization is 47.9% against 51.5% before, at the same die.
- The ECO gives a clock pin over 60 ps at TT whose driver has no larger
  size a clock buffer of its own, halfway along the wire (afb8dfc). The
  far A0 register read 106.4 ps before it; after it, A0's worst clock pin
  at sign-off reads 40.4 ps.
- CI runs its checks in three chains side by side: 12 of 12 passed on
  clean clones of 557ae04 (9 min 42 s, on an idle machine), of afb8dfc
  (16 min 15 s, beside the top's ECO and sign-off runs), of 3cba3a9
  (13 min 4 s, beside two sign-off runs), of 8f7e5a7 (13 min 26 s,
  beside the top's two `--release` runs) and of fe821b6 (9 min 59 s, on
  an idle machine), under the aim of 20 minutes. With the late change's
  configuration read as well, 13 of 13 passed on clean clones of
  3cbc51f (19 min 27 s, beside two sign-off runs) and of 17f4913 (10 min
  38 s, beside one layout run). With the reserved bits' probe, 14 of 14
  passed on clean clones of b847855 (27 min 56 s, beside the lane's and
  the analog partition's layouts, on the machine of Open-Subband Copy,
  Clock-Pin Offset and Reserved Beam Bits, section 4) and of bde4529 (21
  min 39 s, beside the lane's ECO).

### Open

- Head's layout was not made by one uninterrupted `make signoff`: the
  partitions' flows were started by the same make targets before it, it
  stopped at the late change's fault mended at 616c603, and the tops were
  laid out again from the grid after bcae76b; the tops' flows, late
  changes, sign-off runs and own checks ran by hand as `make signoff` runs
  them. On this machine the whole run takes about 5.5 hours.
- B0's sign-off run with `--release` on the databases that `make
  signoff` rebuilt did not finish (out of memory beside other runs); its
  sign-off is the `--record` run before it (section 14 of the record).
- Why `pdngen` stops the top's M5 straps one rail short next to a
  mirrored lane's pins, and not next to an unmirrored one's, was not
  traced; `flow/top/first_rails.tcl` draws the missing pieces and checks
  every first rail.
- The router stranded an untouched scan pin in an ECO round three times
  (DRT-1231: the lane's `u_output.beat_store[3085]` SI and `[625]` SE, and
  B0's `u_regs.lane_drops_q[61]` SI); `eco.sh` routes such a net anew and
  runs the round again, which cost B0 about 35 minutes. The cause was not
  found.
- The reserved bits' probe reaches inside the design, which the sign-off's
  bench may not, so it runs in CI only; no sign-off check shows the tie.
- The far clock pins: the top's clock tree puts a few registers on a leaf
  far from them (A0: `analog_beam_data[26]`, 91.1 um, with a leaf of the
  same tap 6.1 um away; B0: two spine skid registers at 150 um and four
  reset registers at 75 um, with leaves 2.9 to 5.5 um away; both: the
  four aclk synchronizer stages at 75 to 78 um, with no nearer aclk leaf).
  The cause is the tree builder's sink clustering (Release 1.0: One Make
  Signoff From an Empty Build, section 7). The ECO mends the slew with a clock buffer of its own for each such
  net. Moving such pins to the nearest leaf of their tap after the tree
  was tried at the tree stage only, with no change in slack there; the
  flow does not have that step.
- The late change redraws wires it did not aim at: besides its own seven
  nets, the detailed router rerouted 13 (A0) and 16 (B0) clock nets of
  the trunk taps, all on the nondefault rule `CTS_NDR_3` (the middle,
  upper and spine taps' buffers stand about 100 um from any new cell); in the one read, `trunk_clk_tap_west_net`, the ends at
  the pins moved by 36 nm and 180 nm. The clock tree's cells and sinks are
  unchanged and the routed judgement and sign-off pass, and the reason of
  the `[frozen]` table in `signoff/eco/bfw_top.toml` names the redraw. The
  frozen flow's own ECO rounds redraw the same nets (release 1.0's A0, round 3, which added
  one clock buffer). Marking every other net fixed and do-not-touch before
  the route did not keep them (one trial); restoring them was not tried.
- At head the frozen A0 has four inputs over their limit (`pc_ready`,
  `scan_in[20]`, `scan_in[22]`, `test_mode`) and the frozen B0 three (all
  but `scan_in[22]`); the late change buffers all of them.
  The causes of the three inputs of release 1.1 stay in the frozen flow,
  written down in Repeatable Stages and the Input-Buffer Late Change,
  section 3: `buffer_ports` leaves out inputs held constant (`test_mode`),
  global placement moves port buffers away from their pins (`pc_ready`),
  and scan stitching puts scan-in buffers at the chain's first flop
  (`scan_in[22]`). The late change mends the result; a re-implementation
  would fix the cause.
- Inputs close to their limit at 300 ps after the late change: the delay
  cell behind `scan_in[23]` in A0 reads 307.5 ps and the one behind
  `scan_in[22]` in B0 318.0 ps, against 320 ps. They pass; the late change
  buffers only ports whose first pin is over its limit.
- The late change sizes its buffers by setup slack on the placement
  estimate of every net, which reads far below the routed figures (-42.9
  ps for the chosen BUFx6f at `pc_ready`); it serves only to compare
  sizes, and the routed judgement then reads +19.9 ps.
- The lane's hold margin at FF is +3.4 ps at head (the scan path from
  `u_output.beat_store[4074]` to `beat_store[622]`), met but thin; its ECO
  edits hold only below 0 ps.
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
- The top's clock insertion (about 760 ps at SS) is derated on both sides
  of every path between its taps, since each tap's delay cells sit on its
  own branch; sharing them was not built (Closure on the Rebuilt Layouts,
  section 3).
- Size: the lane is 80 x 230.6 um at head (229.5 um in release 1.1)
  rather than the planned 80 x 130 um, because of the whole-precoder
  buffer (Precoder Turnaround and the Lane Output Buffer), and the A0 die
  is 205.848 x 640.170 um against the planned 206 x 436 um.

## Use

The tools are the machine's: Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the installed `signoff` command,
which is the project's sign-off; only its SIGNOFF PASS counts.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command): `signoff run --only lock,design,bench,mutants,coverage` on every level, the four-state reset check, the counters' unit bench, the reserved beam bits' probe, `signoff run --early` on every level, the lane through global placement with its floorplan check |
| `make signoff` | every level from RTL to GDS, the late change on each revision of the top, `signoff run --release` on the partitions and on each late change (`SIGNOFF_BAR=--record` to record instead), and the project's own checks; hours |
| `make lane-place`, `make analog-finish` | one level through a stage (`flow/flow.mk`) |
| `make scan-flush-analog_weights`, `make scan-broken-analog_weights` | the scan shift simulation of a level, and the same run on a broken chain, which must fail |
| `bash scripts/flat_timing.sh` | flat timing of the top with each level's netlist and parasitics |
| `make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=A0 THREADS=1 SCRIPT=scripts/clock_sinks.tcl script` | each register clock pin's distance from its leaf buffer at the tree stage (a report; `CLOCK_SINKS_TRIAL=1` also tries moving far pins to the nearest leaf) |
| `make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=B0 place` | the top in a revision |
| `make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=A0 handoff` | the hand-off views of a revision's frozen database, in `build/handoff/A0`, read back, inputs limited to 100 ps |
| `make eco-A0`, `make eco-B0` | the late change: input buffers at the ports of the frozen final database, in `build/bfw_top_eco[/B0]`, judged after its route (`eco/input_buffers.sh`) |
| `make handoff-eco-A0`, `make handoff-eco-B0` | the hand-off views of the late change's database, in `build/handoff/A0` and `B0`, with input slew tables of 5 to 300 ps and a 300 ps limit on every input, read back |
| `make input-slew-A0`, `make input-slew-eco-B0` | 300 ps at every data input of a frozen (`A0`, `B0`) or changed (`eco-A0`, `eco-B0`) database: each port's first pin against its limit, and `INPUT SLEW PASS` only with no pin over its limit (`scripts/input_slew.tcl`) |
| `signoff run signoff/eco/bfw_top.toml [-D revision=B0 -D results=build/bfw_top_eco/B0 -D frozen=build/bfw_top/B0]` | the late change's sign-off, with the top's locked limits and a `[frozen]` table against the frozen final database |
| `bash tests/unit/lane/run.sh` | the lane's unit bench against the model |
| `bash tests/unit/top/counter.sh` | the register file's counters against plain 32-bit counts (`--break` must fail) |
| `bash tests/unit/top/reserved_bits.sh [RTL_ROOT]` | the testbench's beam_rewrite run with a probe on the analog partition's beam inputs [31:22], which must stay 0 (in CI) |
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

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

The design is **not signed off** as a whole. Two levels pass their whole
`signoff run` (SIGNOFF PASS): the inversion lane (after its ECO round of
this session) and the analog partition. The top in A0 passes every check
but one: setup at SS on two scan output paths through the lane's timing
view, -2.3 ps, a miss that appeared when the lane's views were written
again from its new database; the flow's own flat timing of all A0 levels
passes. B0 went through five ECO rounds without closing; its best database
misses setup by 18.9 ps on one register counter and slew on three pins.
Every miss is in `signoff/pending` with its figure and cause. Release 1.0
is not made, and no clean `make signoff` from an empty build has run.

Figures come from the sign-off runs recorded in Closure Runs (sections 13
to 19, in `runs/`), at commit @@COMMIT@@ for the flow and constraints (RTL
of 4bf3e8e); sign-off figures are those of `signoff run --record`, in
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, in every sign-off run |
| Beam request to first element word | 11 cycles | 9 | same |
| Setup / hold, lane | 0 ps | +31.0 ps (SS) / +9.6 ps (FF) | `signoff run`, lane, SIGNOFF PASS |
| Setup / hold, analog partition | 0 ps | +1.1 / +8.7 ps | `signoff run`, analog, SIGNOFF PASS at 4bf3e8e |
| Setup / hold, top A0 | 0 ps | -2.3 ps (scan_out[13] at SS, 2 endpoints) / +10.1 ps (FF) | `signoff run`, A0, FAIL on slack alone |
| Setup / hold, top B0 | 0 ps | -18.9 ps (u_regs.beams counter at SS, 2 endpoints) / +10.1 ps (FF) | `signoff run`, B0 |
| Clock skew at the top's port registers | 5% of the period | met in A0 (36.2 ps) | `signoff run`, clocks |
| Die area | at most 131,778 um2 | 131,777.7 um2 (A0, 205.848 x 640.170 um) | `signoff run`, goals |
| Utilization, lane / analog | 53% / 48% | 54.8% / 48.9% routed | `scripts/check_floorplan.py` on `6_final.odb` |
| SLVT share | at most 32% | lane 6.7%, analog 8.3%, top A0 5.2% | same |
| Plain channels at the top | at most 12 um | 11.86 um | same |
| Keep-out 20 x 20 um | no cells, no M1-M5 shapes | 0 cells, 0 shapes (A0 and B0) | same |
| Scan chains | every chain shifts | lane 4 of 4; top B0 24 of 24 (43,097 flops); A0 @@SCANA0@@ | `scripts/scan_flush.sh` on the final netlists |
| Static IR drop | 1% a partition, 2% at the top | lane 0.42%, analog 0.39%, top A0 VDD 0.88% / VSS 1.30%, B0 VDD 0.88% / VSS 1.30% | `signoff run` |
| DRC and LVS | clean | pass on the lane, on A0 and on B0 (partitions merged) | `signoff run` |
| B0 views against A0 | pins kept, north edge 5% lower, partitions unchanged | 22 of 22 pass (hand-off views of both revisions) | `scripts/check_b0_gds.py` on the hand-off views |
| Hand-off views | read back without a missing pin or arc | A0 pass, B0 pass | `make ... handoff` |
| Flat timing (all levels linked) | 0 ps | A0 passes (setup +6.8 ps, hold +8.7 ps); B0 -18.9 ps setup at SS func (the same counter path), hold passes | `scripts/flat_timing.sh` |
| Power | none stated | lane 24.8, analog 25.7, top A0 132.4 mW with its partitions | `signoff run` |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 17 / 28 and 19 / 29 and 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | above 97% at every level | `signoff --only coverage` (in CI) |

Figures that involve the SRAMs rest on their typical-only Liberty view with
a 10% derate and are estimates.

![lane](doc/images/inversion_lane_route.png) ![analog](doc/images/analog_weights_route.png)

The routed lane (80 x 229.5 um) and analog partition (115.5 x 94.5 um), and
below the routed top in A0 and B0, top cells blue, partitions outlined.

![A0](doc/images/bfw_top_a0_final.png) ![B0](doc/images/bfw_top_b0_final.png)

### RTL freeze

The RTL was frozen at 6930385. One change followed, with its report as the
reason (Closure Runs, section 4): the register read multiplexer's
output is registered (4bf3e8e), since the read path crossed the die in one
cycle; a register access is answered four clk cycles after it is taken
(Interface, section 4), and the bench, mutants and coverage pass on it.

### Closed

- Specification, interface and review table (`doc/`), bit-accurate reference
  model (`model/`), full RTL of every level at full size, all 12 SRAMs behind
  wrappers; the self-checking top-level bench with 12 runs, all passing.
- Full scan at every level and a shift simulation through every chain.
- Clock trees at every level; the top's clock on a trunk along its channels
  (`flow/scripts/trunk.tcl`).
- Every level routed with no router violation and streamed to GDS.
- The ECO stage judges its own result: each round times its input on its
  own extraction at SS and FF and clock slew at TT, edits, routes the
  changed nets, and the next round judges the result; misses left after the
  last editing round fail the stage (`flow/scripts/eco.sh`).
- Lane: SIGNOFF PASS. Its last hold miss came from the flow reading its SDC
  before the extraction, so the port reference register (nearest the mean
  clock arrival) was picked on unloaded clock wires; every timing session
  of the flow now reads parasitics first, and the flow's final figures
  equal sign-off's.
- Analog partition: SIGNOFF PASS.
- Top A0: the scan output path is timed in the flow; paths from a
  partition's output pins meet 30 ps of hold in the ECO, which closed the
  flat hold miss on the lane status copies; the exceptions check passes;
  every check but slack passes.
- Causes fixed in the flow earlier: setup repair no longer strands the
  scan-enable tree, the SRAM inputs get 25 ps more hold before routing, the
  top's grid halo follows the row grid.
- Flat timing measures the port budgets from the top's own registers, as
  the top's sign-off does; A0 passes it at SS and FF in both modes.
- Hand-off views of each revision in `build/handoff/A0` and `B0`, read back
  by `make ... handoff`; the B0 check compares pins, keep-out and partition
  structures on them (`scripts/check_b0_gds.py`); integration notes with
  the north edge section (Integration Notes, section 12). The acceptance of the B0
  abstract by the north neighbor's owner is outside this repository.
- CI runs its checks in three chains side by side (11 of 11 passed on a
  clean clone of 9dd74b3, 1445 s at a lower priority beside layout runs).

### Open

- Top A0: setup at SS, -2.3 ps on u_lane3/scan_out[1] to the port
  scan_out[13] (2 endpoints). The top's ECO met it against the lane's views
  from before the lane's last ECO; on the new views its next round read
  -1.8 ps and sized 20 cells, and that round's routing was ended by the
  out-of-memory killer while two sign-off runs shared the machine.
- Top B0: setup at SS, -18.9 ps on u_regs.beams[1] to
  u_regs.beams[31] (a 32-bit counter whose flops lie in the spine and in
  the south channel), and data slew on three pins (worst place2939/A
  336.2 ps against 320). Its ECO closed the elem_ready paths (-80.8 ps) in
  four editing rounds, and the stage failed after them on these; the
  database was finished from round 4. DRC, LVS, IR drop (1.30%), hold
  (+10.1 ps) and every other check pass; die 125,188.7 um2.
- No clean `make signoff` from an empty build has been run: the lane and
  both revisions of the top went on from their routed databases through
  ECO rounds, and B0's database was finished from its fourth round after
  the stage had failed.
- Release 1.0 is not made.
- Size: the lane is 80 x 229.5 um rather than the planned 80 x 130 um,
  because of the whole-precoder buffer (Precoder Turnaround and the Lane
  Output Buffer), and the die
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
| `make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=A0 handoff` | the hand-off views of a revision, in `build/handoff/A0`, read back |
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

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

The design is **not signed off** as a whole. The databases of the earlier
sign-off runs were lost with the machine that held them, so this record
rebuilt every level from an empty build with the committed flow (Rebuild
From an Empty Build, in `runs/`). Where it stands:

- Inversion lane: **SIGNOFF PASS**, rebuilt from an empty build (`signoff run --record` at 81c1dbe, 27 checks passed): setup +21.9 ps (SS), hold +10.0 ps (FF), IR drop 0.34%, 24.8 mW. Its global route read +0.1 ps / +8.9 ps; routed and extracted, the flow read +18.6 ps / +9.8 ps and 22 pins over the 320 ps slew limit; ECO round 1 resized 15 cells and 2 clock drivers for them (its reroute stopped once on a pin without access point, DRT-1231, and ran again), and round 2 judged the result clean. Own checks on its final database: floorplan 7 of 7, scan flush 4 of 4 chains.
- Analog partition: laid out again to its routed database; its ECO stage
  failed after two rounds at -11.1 ps (SS) on `elem_ready` to the clock
  gate of output slot 0. The fix, a useful-skew buffer on every slot's gate
  (`flow/levels/analog_weights.mk`), was tried on that database (+19.0 ps)
  and has not run through the flow. Its last sign-off run, SIGNOFF PASS at
  4bf3e8e, was on the lost layout.
- Top, A0 and B0: laid out again from synthesis with one RTL change
  (section 4 of the rebuild record: the register read multiplexer reads
  copies of the three counters; B0's placement went from -179.2 ps to
  +59.3 ps with it and a new lane view, but the routed B0 again reads the
  counters' carries among its worst paths, with 105 to 132 ps of the top's
  own clock skew against them), on partition views of the lane's and the
  analog partition's routed databases before their ECO. B0 went through global and detailed
  routing and its ECO round 1 (setup -19.3 ps, hold -12.1 ps, 11 partition-output hold endpoints under 30 ps, 3 slew pins) edited 170 cells; round 2 judged setup -26.0 ps and edited 3 cells, and was rerouting when the runs ended; A0 reached global routing (setup +0.9 ps, hold
  -54.5 ps on the `elem_ready` input, which the ECO's delay cells serve) and
  its detailed route was stopped to leave memory to the lane. No sign-off
  run of the top was made on this RTL; the last ones (A0 -2.3 ps, B0
  -18.9 ps on the counter path) were on the lost databases at 4bf3e8e.

Release 1.0 is not made, and no single `make signoff` from an empty build
has run to its end.

Figures name their run. Sign-off figures are those of `signoff run
--record`, in `runs/signoff.csv`; this record's runs are at a1a02ca for the lane's layout and 81c1dbe for its sign-off run, a1a02ca for the analog partition, and 1abba6d for the top's third run.

Rows marked *earlier* come from the sign-off runs of Closure Runs (sections
13 to 19), at RTL 4bf3e8e, on databases that were lost with their machine;
the RTL has changed since (the counter copies), so they are the last
measured figures of those levels, not the state of this commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, in every sign-off run |
| Beam request to first element word | 11 cycles | 9 | same |
| Setup / hold, lane | 0 ps | +21.9 ps (SS) / +10.0 ps (FF) | `signoff run`, lane, SIGNOFF PASS (rebuilt, 81c1dbe) |
| Setup / hold, analog partition | 0 ps | rebuilt: -11.1 ps (SS, flow, ECO stage failed) / +10.1 ps; *earlier* +1.1 / +8.7 ps | flow ECO log; *earlier* `signoff run`, SIGNOFF PASS at 4bf3e8e |
| Setup / hold, top A0 | 0 ps | *earlier* -2.3 ps (scan_out[13] at SS, 2 endpoints) / +10.1 ps (FF); rebuilt: global route only | *earlier* `signoff run`, A0, FAIL on slack alone |
| Setup / hold, top B0 | 0 ps | *earlier* -18.9 ps (u_regs.beams at SS) / +10.1 ps (FF); rebuilt: ECO round 1 read -19.3 ps / -12.1 ps (flow) on the routed database, round 2 -26.0 ps | *earlier* `signoff run`, B0; rebuilt: flow ECO log |
| Clock skew at the top's port registers | 5% of the period | *earlier* met in A0 (36.2 ps) | `signoff run`, clocks |
| Die area | at most 131,778 um2 | 131,777.7 um2 (A0, 205.848 x 640.170 um; the rebuilt floorplan prints the same outline) | `signoff run`, goals (*earlier*); floorplan log |
| Utilization, lane / analog | 53% / 48% | lane 55.1% routed (rebuilt); analog *earlier* 48.9% | `scripts/check_floorplan.py` on `6_final.odb` |
| SLVT share | at most 32% | lane 6.6% (rebuilt); *earlier* analog 8.3%, top A0 5.2% | same |
| Plain channels at the top | at most 12 um | *earlier* 11.86 um | same |
| Keep-out 20 x 20 um | no cells, no M1-M5 shapes | *earlier* 0 cells, 0 shapes (A0 and B0) | same |
| Scan chains | every chain shifts | lane 4 of 4 (rebuilt, 9,261 flops); *earlier* top B0 24 of 24 (43,097 flops); A0 not run on its final netlist | `scripts/scan_flush.sh` on the final netlists |
| Static IR drop | 1% a partition, 2% at the top | lane 0.34% (rebuilt); *earlier* analog 0.39%, top A0 VDD 0.88% / VSS 1.30%, B0 VDD 0.88% / VSS 1.30% | `signoff run` |
| DRC and LVS | clean | lane pass (rebuilt); *earlier* pass on A0 and on B0 (partitions merged); the router left 2 markers on the rebuilt analog partition | `signoff run`; router reports |
| B0 views against A0 | pins kept, north edge 5% lower, partitions unchanged | *earlier* 22 of 22 pass (hand-off views of both revisions) | `scripts/check_b0_gds.py` on the hand-off views |
| Hand-off views | read back without a missing pin or arc | *earlier* A0 pass, B0 pass | `make ... handoff` |
| Flat timing (all levels linked) | 0 ps | *earlier* A0 passes (setup +6.8 ps, hold +8.7 ps); B0 -18.9 ps setup at SS func (the counter path), hold passes | `scripts/flat_timing.sh` |
| Power | none stated | lane 24.8 mW (rebuilt); *earlier* analog 25.7, top A0 132.4 mW with its partitions | `signoff run` |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 17 / 28 and 19 / 29 and 20 | `signoff --only mutants` (top again at fab6751: 2 of 2 items pass) |
| Line and branch coverage | 90% | above 97% at every level | `signoff --only coverage` (in CI) |

Figures that involve the SRAMs rest on their typical-only Liberty view with
a 10% derate and are estimates.

![lane](doc/images/inversion_lane_route.png) ![analog](doc/images/analog_weights_route.png)

The routed lane of the rebuild (80 x 229.5 um, its `6_route.odb`, before
the ECO) and the analog partition of the earlier record (115.5 x 94.5 um),
and below the final A0 of the earlier record and the routed B0 of the
rebuild (`6_route.odb`, before the ECO), top cells blue, partitions
outlined.

![A0](doc/images/bfw_top_a0_final.png) ![B0](doc/images/bfw_top_b0_route.png)

### RTL freeze

The RTL was frozen at 6930385. Two changes followed, each with its report
as the reason: the register read multiplexer's output is registered
(4bf3e8e; Closure Runs, section 4), since the read path crossed the die in
one cycle, so a register access is answered four clk cycles after it is
taken (Interface, section 4); and the multiplexer reads copies of the three
counters (fab6751; Rebuild From an Empty Build, section 4). The bench,
mutants and coverage pass on each.

### Closed

- Specification, interface and review table (`doc/`), bit-accurate reference
  model (`model/`), full RTL of every level at full size, all 12 SRAMs behind
  wrappers; the self-checking top-level bench with 12 runs, all passing.
- Full scan at every level and a shift simulation through every chain.
- Clock trees at every level; the top's clock on a trunk along its channels
  (`flow/scripts/trunk.tcl`).
- Every level rebuilt from an empty build with the committed flow, from
  synthesis: the lane to SIGNOFF PASS, the analog partition to its routed
  database and ECO, the top in both revisions through routing.
- Global routing repairs hold to 15 ps, above the ECO's 10 ps, so the
  routed lane needed no hold buffer of its own ECO (Rebuild, section 3).
- A partition's abstract no longer depends on its stage (implant
  blockages over the whole outline), so new partition views change the
  top's timing views alone and leave its layout as it is.
- The ECO stage judges its own result: each round times its input on its
  own extraction at SS and FF and clock slew at TT, edits, routes the
  changed nets, and the next round judges the result; misses left after the
  last editing round fail the stage (`flow/scripts/eco.sh`). It failed the
  analog partition on a 11.1 ps miss rather than pass it on.
- Every timing session of the flow reads parasitics before constraints, so
  the port reference register is picked as sign-off picks it.
- Flat timing measures the port budgets from the top's own registers, as
  the top's sign-off does.
- Hand-off views and the B0 comparison scripts (`make ... handoff`,
  `scripts/check_b0_gds.py`); integration notes with the north edge section
  (Integration Notes, section 12). The acceptance of the B0 abstract by the
  north neighbor's owner is outside this repository.
- CI runs its checks in three chains side by side: 11 of 11 passed on a
  clean clone of c676c26 in 17 min (at a lower priority beside layout
  runs), under the aim of 20 minutes.

### Open

- Analog partition: its ECO stage fails at -11.1 ps (SS) on `elem_ready`
  to the clock gate of output slot 0. The useful-skew buffer on every
  slot's gate is committed and tried on the failing database (+19.0 ps),
  not run through the flow. Its detailed routes end with two M2 spacing
  markers at the calibration SRAM, and each one then runs the router's
  iterations to their end (about an hour at an ECO round).
- Top: no sign-off run on this RTL. The routed B0 loses 105 to 132 ps on
  its worst paths to the top's own clock (capture registers about 120 ps
  ahead of launch), and the counters' carries still cross the channel
  between the lower lanes; its ECO was still rerouting at the end. A0's detailed route was stopped for
  memory. Both must be timed again on the partitions' final views.
- Lane: the top has not yet been timed on the rebuilt lane's final views.
- A single `make signoff` from an empty build has not run to its end: the
  rebuild ran its stages as separate runs, with the top on partition views
  of routed databases before their ECO.
- Release 1.0 is not made.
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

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
`signoff run` (SIGNOFF PASS), run again at the current RTL, since its bench
reads the top's RTL. The lane's whole run is SIGNOFF OPEN: every
check passes but hold at FF on one input-port endpoint (-3.9 ps), which is
in `signoff/pending`. The top in A0 is rebuilt at the RTL of 4bf3e8e (the
register read multiplexer now registered), routed, passed through the ECO
stage in two rounds and streamed; its whole run fails on one scan output
path (-8.0 ps), on the exceptions check (read while its SDC changed, not
run again), on stale pending rows of the misses it closed (register read
path, slew, clock slew, IR drop), and on the levels check while the lane is
OPEN (the analog run, older than the register change, failed it as well
and has since passed again). B0 has no database at this RTL: its ECO was stopped in its second
round's routing; its figures below are those of the landed B0 database at
the RTL of 6930385. The flat timing of all levels linked misses by 6.5 ps
of hold and 5.8 ps of setup at SS in A0. Every miss is listed with its
figure in `signoff/pending`.

The partitions' figures come from their runs in `runs/closure.rst` (the
lane, and the analog partition's layout of `runs/top_routing.rst` signed off
again at 4bf3e8e); the top's from
`runs/closure.rst`, with the flow and constraints at 3bfe99b except where
that record says otherwise. Sign-off figures are those of `signoff run`,
recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, in every sign-off run |
| Beam request to first element word | 11 cycles | 9 | same |
| Setup / hold, lane | 0 ps | +30.1 ps (SS) / -3.9 ps (1 port endpoint, FF) | `signoff run`, lane, SIGNOFF OPEN |
| Setup / hold, analog partition | 0 ps | +1.1 / +8.7 ps | `signoff run`, analog, SIGNOFF PASS at 4bf3e8e |
| Setup / hold, top A0 | 0 ps | -8.0 ps (scan_out[12] at SS, 1 endpoint; every register path met) / +5.1 ps (FF) | `signoff run`, A0 |
| Setup / hold, top B0 | 0 ps | -89.5 ps / +6.7 ps, landed database at 6930385 | `signoff run`, B0 (earlier RTL) |
| Clock skew at the top's port registers | 5% of the period | met in A0 | `signoff run`, clocks |
| Die area | at most 131,778 um2 | 131,777 um2 (A0, 205.848 x 640.170 um) | floorplan |
| Utilization, lane / analog | 53% / 48% | 54.8% / 48.9% routed | `scripts/check_floorplan.py` on `6_final.odb` |
| SLVT share | at most 32% | lane 6.7%, analog 8.3%, top A0 5.2% | same |
| Plain channels at the top | at most 12 um | 11.86 um | same |
| Keep-out 20 x 20 um | no cells, no M1-M5 shapes | 0 cells, 0 shapes | same |
| Scan chains | every chain shifts | lane 4 of 4, top A0 24 of 24 (43,097 flops) | `scripts/scan_flush.sh` on the final netlists |
| Static IR drop | 1% a partition, 2% at the top | lane 0.42%, analog 0.39%, top A0 VDD 0.88% / VSS 1.29% | `signoff run` |
| DRC and LVS | clean | pass on the lane and on A0 (partitions merged) | `signoff run` |
| B0 views against A0 | pins kept, north edge 5% lower, partitions unchanged | not run at this RTL (no B0 database) | `scripts/check_b0_gds.py` |
| Hand-off views, A0 | read back without a missing pin or arc | pass | `make ... handoff` |
| Flat timing (all levels linked) | 0 ps | A0: setup -5.8 ps, hold -6.5 ps at SS; FF passes | `scripts/flat_timing.sh` |
| Power | none stated | lane 24.8, analog 25.7, top A0 132.4 mW with its partitions | `signoff run` |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 17 / 28 and 19 / 29 and 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | above 97% at every level | `signoff --only coverage` (in CI) |

Figures that involve the SRAMs rest on their typical-only Liberty view with
a 10% derate and are estimates.

![lane](doc/images/inversion_lane_route.png) ![analog](doc/images/analog_weights_route.png)

The routed lane (80 x 229.5 um) and analog partition (115.5 x 94.5 um), and
below the routed top in A0 (this RTL) and B0 (the landed database at 6930385), top cells blue, partitions outlined.

![A0](doc/images/bfw_top_a0_final.png) ![B0](doc/images/bfw_top_b0_final.png)

### RTL freeze

The RTL was frozen at 6930385. One change followed, with its report as the
reason (`runs/closure.rst`, section 4): the register read multiplexer's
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
  changed nets, and the next round judges the result; misses left after two
  rounds fail the stage (`flow/scripts/eco.sh`). The lane's ECO is on and
  closed its 9 SRAM hold misses and its scan-enable slew.
- Causes fixed in the flow: setup repair no longer strands the scan-enable
  tree (scan_en has the shift period in the flow, `repair_design` follows
  setup repair), the SRAM inputs get 25 ps more hold before routing, the
  top's grid halo follows the row grid (A0 IR drop 2.80% to 1.29%).
- Top A0: the register read path, the data and clock slew and the IR drop
  misses of the landed run are closed.
- Flat timing measures the port budgets from the top's own registers, as
  the top's sign-off does, and reports the clock insertion of every level.
- Hand-off views of each revision in `build/handoff/A0` and `B0`, read back
  by `make ... handoff`; the B0 check compares pins, keep-out and partition
  structures on them (`scripts/check_b0_gds.py`); integration notes with
  the north edge section (`doc/integration.rst`).
- CI runs its checks in three chains side by side.

### Open

- Lane: hold at FF on one input-port endpoint, est_data[29] to
  u_banks.write_data[29], -3.9 ps. Sign-off takes another port reference
  register at FF alone than the flow, which has SS and FF in one session,
  so the ECO saw +8.7 ps there. A lane ECO route takes about 2.5 hours.
- Top A0: setup at SS on u_lane3/scan_out[0] to the port scan_out[12],
  -8.0 ps, which the flow never times; the exceptions check failed on an
  SDC that changed during the run; the levels check waits for the lane.
- Top B0: no database at the current RTL. Its ECO's first route stopped on
  a pin without an access point (now handled by `eco.sh`), and its second
  round met -65.1 ps on the register read path, whose flops lie in two
  groups a lane's height apart; a placement region for them was not
  honoured by the placers.
- Flat timing: hold -6.5 ps on a lane status output into the top's copy
  register and setup -5.8 ps on the scan output path, A0 at SS.
- No clean `make signoff` from an empty build has been run; the lane went
  on from its routed database.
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

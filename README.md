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

The design is **not signed off**. Every level has been synthesized and
placed on its designed floorplan; the partitions have clock trees, and the
analog partition is routed to GDS. No level has a complete sign-off run yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64-subband turnaround | 39,321 cycles | 31,208 | bench, workload, `build/so_top_bench2` at 840612d |
| Beam request to first element word | 11 cycles | 9 | same run |
| Precoder interval, one CMAC | about 2,100 cycles | 2,120 | lane unit bench, 6d47754 |
| Setup at SS, lane | 0 ps | +24.0 placed, +6.2 after tree and repair | flow, lane, 6d47754 |
| Setup at SS, analog partition | 0 ps | +5.4 routed (flow's own report) | flow, analog, a550ee7 |
| Hold, analog partition | 0 ps | -17.2 routed (flow's own report, SS and FF) | same run |
| Setup at SS, top A0 / B0 | 0 ps | -27.0 / -73.8 placed, before the lambda fix | flow, top, 588b21a |
| SLVT share | at most 32% | lane 6.6%, analog 10.2%, top 9.7% | flow reports above |
| Utilization, lane / analog | 53% / 48% | 53.5% / 48.0% after the tree | flow, `5_cts` figures |
| Plain channels at the top | at most 12 um | 11.88 um | `scripts/check_floorplan.py`, A0 placed |
| Keep-out 20 x 20 um | no cells, no M1-M5 shapes | 0 cells, 0 shapes | same |
| Mutants caught, top / lane / analog | 26 of 30, 14 of 20 | 30 and 17 / 28 and 19 / 29 and 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | top 99.0 / 98.2, lane 98.5 / 97.6, analog 100 / 98.6 | `signoff --only coverage` |
| Static IR drop | 1% a partition, 2% top | not run | |
| DRC and LVS | clean | analog: router's check 0 markers; decks not run | |

Figures from placement and the flow's own reports rest on placement or
flow-extracted parasitics and on the SRAMs' typical-only Liberty view with a
10% derate, so they are estimates until `signoff run` times the routed
databases.

### Closed

- Specification, interface and review table (`doc/`), bit-accurate reference
  model (`model/`), full RTL of every level at full size, all 12 SRAMs behind
  wrappers.
- The self-checking top-level bench: 12 runs, all passing, about 9 s
  together; the partitions are tested where they stand.
- Constraints by mode and interface; the project's OpenROAD flow under make
  through routing for the partitions and through placement for the top in
  A0 and B0; the floorplan check; the four-state reset check and its
  planted fault.

### Open

- Routing, views from routed partitions, IR drop and the sign-off runs of the
  lane and the top; the first whole `signoff run` of the analog partition.
- The top's scan swap stage cut the partition chains (the floorplan check
  failed `partition_chains` on the A0 placement at 588b21a). The stage now
  detaches only the top's own scan outputs (bcc3ba9); the top was re-run
  through scan stitching, but the check was not run on the result.
- The lane is 80 x 229.5 um rather than the planned 80 x 130 um, because of
  the whole-precoder buffer (`runs/turnaround.rst`); the die grew from the
  planned 206 x 436 um to 205.848 x 640.170 um.
- The design holds about 230,000 cells after the tree, against the plan's
  122,000.

## Use

The tools are the machine's: Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the installed `signoff` command,
which is the project's sign-off; only its SIGNOFF PASS counts.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command): `signoff run --only lock,design,bench,mutants,coverage` on every level, the four-state reset check, `signoff run --early` on every level, the lane through global placement with its floorplan check |
| `make lane-place`, `make analog-route` | one level through a stage (`flow/flow.mk`) |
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

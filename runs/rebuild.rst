Rebuild From an Empty Build
===========================

The databases of the earlier records were lost with the machine that held
them, so every level was laid out again from committed files, from
synthesis, with ``build/`` empty. This record covers that rebuild: what it
found, the fixes that went into the flow and the RTL while it ran, and
where each level stood when the session's runs ended. Thread counts are
pinned: 8 for the lane, 4 for the analog partition and for each revision
of the top.

1. Schedule
-----------

The lane and the analog partition ran from synthesis side by side. The top
needs its partitions' views, and its layout stages wait for the abstracts
alone (``flow/top/top.mk``), so both revisions of the top were laid out on
views of early partition stages, to be timed again on the final views:

=========================== ===================== ======================
Top run                     lane view from        analog view from
=========================== ===================== ======================
first (placement)           ``4_place``           ``5_cts``
second (to the ECO)         ``5_cts``             ``5_cts``
third (to the ECO)          ``6_route``           ``6_route``
=========================== ===================== ======================

The first run went back to synthesis because the lane's abstract changed
between ``2_floorplan`` and ``3_pdn`` (the grid's pins); from ``3_pdn`` to
``4_place`` it was the same byte for byte (compared with ``cmp``). The
second went back to synthesis for the RTL change of section 4. The third
was needed because the abstract changed again at the lane's detailed
route: its threshold-implant blockages, which the raw abstract draws over
the bounding box of the placed cells, grew at the east edge from 78.84 to
79.667 um. The metal blockage of M1 to M6 was already the whole outline;
the implant layers now are too (``flow/top/abstract.py``, 1abba6d), so the
abstract no longer depends on the partition's stage, and the final views
will change the timing views alone. The script stops on a line of the raw
blockage that it does not parse; it did so on a copy with a ``POLYGON``
line added.

2. Views From an Unplaced Database
----------------------------------

A first attempt wrote the analog partition's timing views from its grid
database (``3_pdn``), whose cells are not placed. The top's timing-driven
global placement then stopped in both revisions::

   [CRITICAL RSZ-2008] buffering pin input244/Y: wire step options empty

Written from the analog partition's ``5_cts``, the same views let it run.
A partition's timing view is only an estimate before its tree, and it is
no view at all before placement.

3. Hold Margin at Global Route
------------------------------

The lane's first ECO round of the earlier record inserted 852 hold buffers
(Closure Runs, section 3), because global routing repaired hold to 5 ps and
the ECO judges at 10 ps; routing those buffers cost a reroute of 2 h 25 min.
The repair at global route now aims at ``ROUTE_HOLD_MARGIN`` = 15 ps
(``flow/flow.mk``, ``flow/scripts/route.tcl``), the ECO's margin and 5 ps
for the change from estimates to extraction. On the lane::

   [INFO RSZ-0046] Found 2281 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 700 hold buffers.
   setup WNS 0.1 ps, hold WNS 8.9 ps (global route, 55.1% utilization)

4. Counter Carry Across the Die
-------------------------------

B0's placement read -179.2 ps at SS (A0 +36.1 ps), on
``u_regs.subbands[20]`` to ``u_regs.subbands[31]``: the carry of the 32-bit
counter ran over two long wires of 132.0 ps and 152.2 ps. All three counters
(SUBBANDS, PRECODERS, BEAMS) lay in two groups 230 um apart, bits 0 to 15
at the north end of the channel between the lower lanes and bits 16 to 31
in the strip above the analog partition, and the read multiplexer took
each bit straight from the counter. The earlier B0 database failed sign-off
on the same kind of path (``u_regs.beams``, -18.9 ps).

Change (fab6751): the read multiplexer reads a copy of each counter, taken
one cycle later, within the one cycle that a read may return (Interface,
section 4, counter read while it changes). The bench (16 of 16 items),
coverage (3 of 3) and mutants (2 of 2) pass on the new RTL (``signoff run
--only``). Worst setup at placement, SS:

=========== ======================= ======================= =================
Revision    first run (no copies;   second run (copies;     third run (copies;
            lane view ``4_place``)  lane view ``5_cts``)    lane ``6_route``)
=========== ======================= ======================= =================
A0          +36.1 ps                +61.3 ps                +27.1 ps
B0          -179.2 ps (counter)     +59.3 ps (elem_ready)   +13.6 ps (scan_out)
=========== ======================= ======================= =================

Two things changed between the first and second runs, the copies and the
lane's view, so the gain is not the copies' alone. The counters' bits still
lie in the same two groups (read from the second run's ``4_place.odb``),
and the routed B0 of the third run read the counters among its worst paths
again at the ECO's first round::

   ECO round 1 on 6_route.odb: setup WNS -19.3 ps; hold WNS -12.1 ps; 11 boundary hold endpoints under 30 ps; 3 slew violations

============================================================= ======== =========================
Path (SS)                                                     slack    clock at launch / capture
============================================================= ======== =========================
``u_est_dist.entry_valid[20]`` to ``u_est_port.skid_data[0]`` -19.3 ps 821.3 / 689.1 ps
``u_pc_merge.valid_last`` to ``u_regs.precoders[31]``         -18.8 ps 800.4 / 695.0 ps
``u_regs.subbands[2]`` to ``u_regs.subbands[31]``             +5.1 ps  813.8 / 696.6 ps
============================================================= ======== =========================

Each of these paths loses 105 to 132 ps to the top's own clock: their
capture registers are clocked about 120 ps before their launch registers.
The counters' carries still run over a wire of 106 to 129 ps along the
channel between the lower lanes, so the copies did not close the counter
either. Where that skew comes from in the top's trunk and tree, and
keeping each counter in one place, are the next things to read and fix;
neither was run.

5. Out of Memory
----------------

The lane's detailed route was ended by the kernel at 10:45, 78 minutes in::

   Out of memory: Killed process 16498 (openroad.bin) total-vm:20130252kB, anon-rss:19580516kB

while both revisions of the top routed their first ECO round (13.7 and
14.1 GB) and the analog partition routed (6.2 GB). It was started again at
once from its global-route database, and gave the same violation counts as
the first time (19,039 after iteration 0, 2,301 after iteration 1), as
pinned threads should. To leave it room, the top's runs were given the
kernel's highest out-of-memory score and were stopped by hand three times:
A0's ECO of the second run (10:53), B0's ECO of the second run in round 3
(12:28, round 3 had judged ``setup WNS -10.1 ps``), and A0's detailed
route of the third run (13:19). A router of the lane's size (20 GB), one of
the top's (14 GB) and the analog partition's ECO (13.6 GB) are the most
that 48 GB holds at once.

6. Router Left With Violations
------------------------------

The analog partition's detailed route ended with two M2 spacing
violations against the calibration SRAM, on ``u_memory.calibration_stage[98]``,
whose two cells stand 2.2 um west of the macro (at its halo); the router
kept them through its last iterations, about a minute each::

   violation type: Metal Spacing
     srcs: inst:u_memory.u_calibration_sram.u_macro net:u_memory.calibration_stage\[98\]
     bbox = (81.0950, 75.3210) - (81.1080, 75.3390) on Layer M2

Each of the analog partition's detailed routes then ran the router's
iterations to their end on these two markers: about 58 minutes for the
first ECO round's reroute (3,492 s for round 2). They stand in the routed
databases; whether sign-off's DRC sees them was not run.

The analog partition's ECO, from its log::

   ECO round 1 on 6_route.odb: setup WNS -11.1 ps; hold WNS -58.4 ps; 2 clock pins over 60 ps at TT, worst 70.3 ps
   ECO round 2 on 6_eco_1.odb: setup WNS -11.3 ps
   ECO round 3 on 6_eco_2.odb: setup WNS -11.1 ps
   ECO: misses remain after 2 rounds: setup WNS -11.1 ps

The miss is ``elem_ready`` to the enable of the clock gate of output
slot 0: the gate's clock pin is clocked at 153.1 ps at SS, against the
312.3 ps from which the port's 610 ps budget counts, and the gate wants
78.0 ps of setup. The flow's useful-skew buffer served slot 5 alone, the
worst slot of the earlier layout; in this one slots 1 to 4 stood at +1.0 to
+4.6 ps and slot 0 at -11.1 ps, which sizing did not mend. A buffer on slot
0's clock pin, inserted in a session on the round-2 database with its own
extraction (new wires estimated from placement), gave slot 0 +19.0 ps and
left hold at +4.3 ps on that slot's registers, which the ECO's 10 ps hold
repair then serves. Every slot's gate now gets one (``ECO_SKEW_PINS`` in
``flow/levels/analog_weights.mk``, c676c26); the flow has not run with it.

7. Results
----------

The lane went through its ECO to its final database and GDS, and its whole
``signoff run --record`` (at 81c1dbe) gave ``SIGNOFF PASS inversion_lane:
27 passed``: setup +21.9 ps at SS, hold +10.0 ps at FF, IR drop 0.34%
(2.35 mV), 24.8 mW, 8,071 um2 of cells, DRC and LVS pass. The project's own
checks on the same database: floorplan 7 of 7 (55.1% utilization, 6.6%
SLVT), scan flush 4 of 4 chains (9,261 flops). The flow's own final figures
read +21.9 ps and +10.5 ps. The other levels, where the session's runs
ended (flow figures, from each stage's own reports):

============ =============================== ============== ============== ======================================
Level        furthest stage                  setup (ps)     hold (ps)      state
============ =============================== ============== ============== ======================================
lane         final database; sign-off        +21.9 (SS)     +10.0 (FF)     SIGNOFF PASS
analog       ECO, 2 rounds; stage failed     -11.1 (SS)     +10.1          section 6
top A0       global route (third run)        +0.9           -54.5          ``elem_ready`` input; detailed route
                                                                           stopped (section 5)
top B0       routed; ECO round 2             -26.0          (met)          section 4; round 1 edited 170 cells,
                                                                           round 2 3 cells and was rerouting
============ =============================== ============== ============== ======================================

The lane's ECO, from its log::

   ECO round 1 on 6_route.odb: 22 slew violations
   ECO: 2 clock drivers resized, 15 cells new or resized
   ECO round 1: edited (6363 s)
   ECO round 2 on 6_eco_1.odb: clean
   ECO round 2: clean (79 s)

The lane's global route repaired 2,281 hold endpoints with 700 buffers at
55.1% utilization (6.6% SLVT), and its detailed route ended with 0
violations after the same first iterations as before the kill. Its ECO
round 1 found no setup or hold miss at its margins, only slew; its reroute
stopped once on ``[ERROR DRT-1231] Pin u_output.beat_store\[2464\]$_DFF_P_/D
does not have access point``, a net that its edits had not touched, and
``eco.sh`` ran the round again with that net routed anew, as it does. B0's
round 1 stopped the same way (``u_est_dist...tags\[13\]\[6\]$_DFFE_PP_/SI``)
and ran again. Each such stop costs the round's whole detailed route.

CI on a clean clone of c676c26 gave ``11 passed, 0 failed`` in 16 min 59 s,
at a lower priority beside these runs (7c652a0 earlier: 11 passed, 12 min
9 s).

8. Not Run
----------

Only the lane reached its final database, sign-off and own checks. The
top's own checks (floorplan, scan flush, flat timing, hand-off, B0
comparison) did not run on the rebuilt layouts. The next runs, in order:
the analog partition's ECO from its routed
database with the skew buffers of section 6; the partition views from
both final databases; the top's ECO in both revisions from their routed
databases on those views, after reading the top's clock skew of section 4;
then the top's sign-off runs and own checks.

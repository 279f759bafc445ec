Release 1.1: The Input-Buffer Late Change From an Empty Build
==============================================================

This record is the release run of release 1.1: one uninterrupted ``make
signoff`` on a clean clone of 5ba1224, with an empty build folder and
nothing set on the command line. Since Repeatable Stages and the
Input-Buffer Late Change, ``make signoff`` lays out both partitions and
both revisions of the top, makes the late change (an input buffer at each
input port whose first pin inside goes over its limit with 300 ps at the
port) on each revision's frozen final database, and runs every sign-off
with ``--release``, which judges every check and compares each figure with
``runs/signoff.csv``. Nothing was stopped, restarted or edited during the
run. Flow figures come from the stages' logs and reports in the clone's
``build/``; sign-off figures from the runs inside ``make signoff``.

The release commit is 5ba1224. Its flow, RTL, constraints, tests and late
change are those of 17f4913; the two commits after 17f4913 (3688bf8 and
5ba1224) change only the README and a record. The commit that lands this
record changes only the README, the integration notes and the records.

1. Run
------

The run started at 05:26:16 UTC with::

    git clone -q <repository> clean && cd clean && make signoff

``make signoff`` runs ``scripts/signoff.sh``. It lays out both partitions
side by side (8 and 7 threads) and writes their timing views, one corner
a session. Then it runs one chain for each revision of the top (6
threads each): the frozen layout, the late change, the late change's
sign-off run (7 jobs) and its own checks; beside them run the
partitions' sign-off runs (3 jobs each) and own checks, and the
four-state check. B0's views against A0's come last. The frozen top's own
configuration (``signoff/bfw_top.toml``) is not run: the late change's
``[frozen]`` table compares each late change with its frozen database.
The frozen A0 is release 1.0's, signed off there; the frozen B0 is the
database signed off as head's B0 in Repeatable Stages and the
Input-Buffer Late Change, section 6.

The run ended at 11:23:51 UTC, 5 h 57 min 35 s after its start, and its log's
last line was::

    make signoff ended 2026-12-27 11:23:51 UTC: 27 passed, 0 failed

The 27 steps are: the layout, late change, sign-off run, input check
on the frozen database (which must fail) and on the late change, floorplan,
scan flush, flat timing and hand-off views of each revision (18); the
partitions' two sign-off runs, their floorplan and scan-flush checks and
the refusal of a broken scan chain (7); the four-state check; and B0's
views against A0's.

2. Partitions
-------------

Both partitions reached their final databases by 07:36, 2 h 10 min after
the start (1 h 42 min in release 1.0). The times below come from the
stage databases and logs.

============================ ===================== =====================
stage                        lane (8 threads)      analog (7 threads)
============================ ===================== =====================
synthesis to global route    05:26 to 05:49        05:26 to 05:30
detailed route               1 h 36 min 57 s,      1 h 27 min 30 s,
                             to 0 violations       19 passes to 0
                                                   violations
ECO                          round 1 clean         rounds 1 and 2 edited
                                                   (29 and 7 hold
                                                   buffers), round 3 clean
final database               07:28                 07:36
============================ ===================== =====================

Each stage database of both partitions (``1_synth.v``, ``4_place.odb``,
``5_cts.odb``, ``6_0_global_route.odb``, ``6_1_detail_route.odb``,
``6_final.odb``, ``6_final.v``) has the checksum of release 1.0's, and
their ``6_final.spef`` differs from release 1.0's only in its ``*DATE``
line. So the lane's detailed route and ECO, which had not been run again
at head before, repeat release 1.0. The same work took about 30% longer
than in release 1.0 (the lane's detailed route 1 h 33 min 44 s against
1 h 12 min 45 s in its own log, with the same violations after each pass),
on the same machine (running since before release 1.0) with the same
thread counts; the cause of the difference in speed was not looked
into.

The partitions' sign-off runs ran beside the top's layout, with
``--release`` and three jobs each::

    SIGNOFF PASS inversion_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS analog_weights: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Their ``record`` check compared every figure with release 1.0's rows in
``runs/signoff.csv`` and passed, and their figures equal release 1.0's to
the last digit: lane +15.0 ps setup at SS, +1.1 ps hold at FF, 24.7 mW;
analog +13.1 ps and +10.0 ps, 25.7 mW. The lane took 34 min 17 s and the
analog partition 15 min 9 s. Floorplan (7 of 7 each) and scan flush (4 of
4 chains each) passed on the same databases, and the broken analog chain
was refused.

3. Frozen top
-------------

The partitions' timing views were written by 07:43, each corner in a
session of its own, and both revisions of the top ran from synthesis on
6 threads each. The results below come from the stage logs.

============================== ======================= =======================
stage                          A0                      B0
============================== ======================= =======================
synthesis to global route      07:43 to 07:59          07:43 to 07:57
detailed route                 22 min 57 s, 0          23 min 56 s, 0
                               violations              violations
ECO round 1                    -37.4 ps setup, -3.8 ps -33.1 ps setup, -9.0 ps
                               hold, 214 boundary hold hold, 6 boundary hold
                               endpoints, 23 slew      endpoints, 18 slew
                               pins, 1 clock pin at    pins, 6 clock pins at
                               113.3 ps                up to 117.4 ps; 153
                                                       cells new or resized
                                                       (89 hold buffers)
ECO round 2                    -20.6 ps, 6, 12, 1      -7.3 ps, 2 slew pins,
                               clock pin at 108.0 ps   6 clock pins at up to
                                                       92.5 ps; 10 cells, one
                                                       aclk clock buffer
ECO round 3                    1 clock pin at          2 clock pins at up to
                               106.8 ps; one clock     111.8 ps; one clock
                               buffer                  buffer
ECO round 4                    clean                   clean
final database                 09:32                   09:54
============================== ======================= =======================

A0's stage databases, from ``1_synth.v`` to ``6_final.odb`` and
``6_final.v``, have the checksums of release 1.0's: the A0 that this
release hands over is release 1.0's, to the checksum. B0's have the
checksums of the stage-by-stage run of head in Repeatable Stages and the
Input-Buffer Late Change (section 5), from ``1_synth.v`` (release 1.0's
too) and ``4_place.odb`` through ``5_cts.odb``, ``6_route.odb`` and the
ECO rounds to ``6_final.odb`` and ``6_final.v``. Its clock tree takes the other
side of the mirroring tie than release 1.0's B0 did, as in that run, so
its ECO rounds differ from release 1.0's from the first.

4. The late change
------------------

Each revision's chain went on from its frozen final database to the late
change (``eco/input_buffers.sh``, 6 threads): A0's from 09:33 to 09:57
(23 min 46 s), B0's from 09:55 to 10:22 (27 min 7 s), beside each other's
layout and sign-off. The late change times the frozen database with
300 ps at every data input and takes every input port with a load pin
over its limit. Its lines read, for A0 and B0::

    ECO input: port pc_ready         load input173/A              332.6 ps against  320.0 ps
    ECO input: port scan_in[22]      load hold4504/A              324.5 ps against  320.0 ps
    ECO input: port test_mode        load _13265_/A               493.4 ps against  320.0 ps

    ECO input: port pc_ready         load input173/A              325.5 ps against  320.0 ps
    ECO input: port scan_in[22]      load hold4554/A              323.6 ps against  320.0 ps
    ECO input: port test_mode        load _13265_/A               495.9 ps against  320.0 ps

The same three ports in each revision, and no other. The cells that it
added are the same in both revisions, at the same places but for the
repeater on ``test_mode``:

=============== ================= ========== ========================= =========================
port            cell              size       A0 place (um), from pin   B0 place (um), from pin
=============== ================= ========== ========================= =========================
``pc_ready``    ``eco_input_0``   BUFx6f     (204.120, 333.450), 1.4   same
``scan_in[22]`` ``eco_input_1``   BUFx2      (1.188, 39.420), 1.2      same
``test_mode``   ``eco_input_2``   BUFx6f     (1.188, 28.350), 1.3      same
``test_mode``   ``eco_input_2_1`` BUFx6f     (1.620, 133.110), 106.5   (1.458, 132.300), 105.5
=============== ================= ========== ========================= =========================

Each revision: four cells added at three ports, seven nets routed again
(the three port nets and the four nets of the new cells), filler taken
out within 5 um of them (7,760 cells in A0, 7,669 in B0) and filled again.
The closure ECO's judgement on the late change's own extraction read
``ECO round 1 on 6_eco.odb: clean`` in both. Flow timing after the late change, from its judgement, and before it,
on the frozen databases, from the same timing in Repeatable Stages and the
Input-Buffer Late Change (section 5), whose frozen databases are these to
the checksum:

========== ================= ================= ================= =================
revision   setup SS, frozen  setup SS, after   hold, frozen      hold, after
========== ================= ================= ================= =================
A0         +19.7 ps          +19.9 ps          +10.5 ps          +10.6 ps
B0         +30.1 ps          +30.1 ps          +10.3 ps          +10.3 ps
========== ================= ================= ================= =================

Both late changes repeat those of Repeatable Stages and the Input-Buffer
Late Change (section 5) on the same frozen databases: ``6_final.odb`` and
``6_final.v`` to the checksum, ``6_final.spef`` but for its ``*DATE``
line, and the GDS but for its time stamps. Those are the databases that
were signed off with ``--record`` there, whose figures are the late
change's rows in ``runs/signoff.csv``.

5. Sign-off
-----------

Every sign-off run in ``make signoff`` used ``--release``: it judges every
check and then compares each figure with the row recorded for its name in
``runs/signoff.csv`` (``record``). The partitions' rows are release 1.0's;
the late change's rows are those of Repeatable Stages and the
Input-Buffer Late Change (section 6). A0's ran from 09:57 to 10:37
(39 min 42 s) and B0's from 10:22 to 10:59 (37 min 29 s), with 7 jobs
each, beside the other revision's chain. The last lines were::

    SIGNOFF PASS inversion_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS analog_weights: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bfw_top_eco_A0: 31 passed; not applicable: lock, antenna, rebuilt
    SIGNOFF PASS bfw_top_eco_B0: 31 passed; not applicable: lock, antenna, rebuilt

``record`` passed in each (22 of 22 items for the tops, 21 of 21 for the
partitions): no figure is missing from the recorded rows, and each is
within the check's bound of its recorded value; in fact every figure
equals its row, so ``runs/signoff.csv`` needs no new row for this run.
``lock`` is N/A in the clone, which has no locked-limit folder beside it;
in the repository, ``signoff lock`` passes and ``signoff run
signoff/eco/bfw_top.toml --only lock`` passes 2 of 2 items. ``antenna``
is N/A (the kit has no antenna rules) and ``rebuilt`` (no view listed).

========== ============== ============ ============ ============== ========
name       verdict        setup (SS)   hold         IR drop        power
========== ============== ============ ============ ============== ========
lane       SIGNOFF PASS   +15.0 ps     +1.1 ps      VDD 0.37%      24.7 mW
                                                    (VSS 0.33%)
analog     SIGNOFF PASS   +13.1 ps     +10.0 ps     VSS 0.62%      25.7 mW
                                                    (VDD 0.58%)
A0, late   SIGNOFF PASS   +19.4 ps     +10.6 ps     VDD 1.28%      132.2 mW
change                                              (VSS 1.02%)
B0, late   SIGNOFF PASS   +30.1 ps     +9.9 ps      VDD 1.28%      132.3 mW
change                                              (VSS 1.02%)
========== ============== ============ ============ ============== ========

The worst slack of func mode at SS and FF, from the same runs:

========== ============ ============ ============ ============
name       setup SS     hold SS      setup FF     hold FF
========== ============ ============ ============ ============
lane       +15.0 ps     +23.6 ps     +146.5 ps    +1.1 ps
analog     +13.1 ps     +28.6 ps     +173.2 ps    +10.0 ps
A0, late   +19.4 ps     +16.0 ps     +170.1 ps    +10.6 ps
change
B0, late   +30.1 ps     +17.9 ps     +198.9 ps    +9.9 ps
change
========== ============ ============ ============ ============

The worst paths: lane setup on ``est_data[9]`` into bank 9's write data
and hold on ``cfg_lambda[31]`` into ``lambda_q[31]`` at FF; analog setup
on ``elem_ready`` into the clock gate of output slot 3; A0 setup on
``elem_ready`` into ``elem_data[146]`` and hold in the estimate spine
(``skid_data[6]`` into ``lane_est_data[6]``) at FF; B0 setup from
``lambda[11]`` to ``u_lane1/cfg_lambda[11]`` and hold on the input
``beam_data[7]`` into the beam port's skid register at FF. No path of
either revision runs through a new buffer among these.

The ``[frozen]`` table passed 7 of 7 items in both revisions (ports,
logic, pins, pin order, outline, clock tree and placement: 0 changes
each), with 4 cells added and 0 removed, resized or moved. Its figure
``nets_rerouted`` is 20 in A0 and 23 in B0, as in the recorded runs:
seven are the late change's own nets, and the others are the trunk taps'
clock nets of section 7. The worst clock pin at TT is 40.4 ps in A0 (the
aclk synchronizer's first stage) and 37.3 ps in B0 (``reply``), against
60 ps; no pin of either is over its slew or capacitance limit. DRC and
LVS pass, and the mutant check caught 30 of 30 mutants in each revision,
with the four control survivors written down in the README.

6. Own checks
-------------

The project's own checks ran in the run, on the same databases, from
``scripts/signoff.sh``:

============================== ==========================================
check                          result
============================== ==========================================
input slew, frozen A0          INPUT SLEW FAIL, refused as it must be:
                               ``test_mode`` 491.6 ps at ``_13265_/A``
                               (INVx1, 211.9 um from the pin),
                               ``pc_ready`` 332.3 ps at ``input173/A``
                               (72.0 um), ``scan_in[22]`` 324.1 ps at
                               ``hold4504/A`` (69.3 um)
input slew, frozen B0          INPUT SLEW FAIL, refused: 494.1, 325.2 and
                               323.2 ps at the same three ports
input slew, late change        INPUT SLEW PASS in both, 273 data inputs
                               at 300 ps, no pin over its limit; the new
                               buffers' inputs read 300.1 to 300.3 ps at
                               1.1 to 1.6 um from the pin; closest to its
                               limit A0 ``scan_in[21]`` 310.8 ps
                               (``hold4200``), B0 ``scan_in[20]``
                               317.2 ps (``hold3831``), against 320 ps
floorplan, lane and analog     7 of 7 each
floorplan, A0                  12 of 12; widest plain channel 11.86 um;
                               SLVT 7.6%; keep-out 0 cells, 0 shapes
floorplan, B0 against A0       13 of 13; north edge 640.170 to 608.161 um;
                               SLVT 7.4%
scan flush                     lane 4 of 4, analog 4 of 4, A0 24 of 24,
                               B0 24 of 24 chains (all 43,196 scan flops
                               of the block on passing chains); a broken
                               analog chain refused
four-state                     FOUR-STATE PASS (the RTL, which the late
                               change does not touch)
flat timing, A0                SS setup +19.40 ps, hold +15.98 ps; FF hold
                               +8.39 ps; no unconstrained endpoint
flat timing, B0                SS setup +30.09 ps, hold +8.11 ps; FF hold
                               +8.39 ps; no unconstrained endpoint
hand-off views, A0 and B0      from the late change's databases, built and
                               read back (``HANDOFF CHECK PASS``); 1,022
                               check tables over 5, 40, 80, 160, 300 ps and
                               275 input pins limited to 300 ps in each
                               corner's Liberty; 633 of 642 pins with arcs
B0 views against A0            22 of 22 (on the late change's views)
============================== ==========================================

The hand-off views of each revision, in ``build/handoff/A0`` and
``build/handoff/B0``, are the same files as release 1.0's (GDS, LEF
abstract, Liberty at SS, TT and FF, netlists, SPEF of each corner, SDC of
each mode, pin order, and the partitions' files for flat timing), now
written from the late change's databases. The nine pins without arcs are
the two supply pins, the four address bits that the block ignores, the
two constant response bits and ``test_mode``, which is held at 0 in func
mode.

7. What stays open
------------------

- Besides its own seven nets, the late change's detailed route redraws
  the wires of 13 (A0) and 16 (B0) clock nets of the trunk taps, all on
  the nondefault rule ``CTS_NDR_3`` (``nets_rerouted`` 20 and 23 in the
  ``[frozen]`` check). Their cells and sinks are unchanged (``clock_tree``:
  0 changes), and timing and sign-off pass, but the change does not meet
  "no wire of another net moves". The frozen flow's own ECO rounds do the
  same (Repeatable Stages and the Input-Buffer Late Change, section 6).
  Restoring those wires after the route was not tried.
- The frozen flow keeps the three causes of the inputs over their limit
  (same record, section 3).
- After the late change, ``scan_in[20]`` in B0 reads 317.2 ps and
  ``scan_in[21]`` in A0 310.8 ps at their first pins, against 320 ps;
  the late change buffers only ports whose first pin is over its limit.
- The late change ranks buffer sizes by setup slack on the placement
  estimate; the routed judgement decides.
- The far clock pins are mended by the ECO's clock buffers, not at their
  cause. ``scripts/clock_sinks.tcl``, run after the run on its B0
  ``5_cts.odb``, lists
  the same far pins as on release 1.0's B0 (Release 1.0: One Make Signoff
  From an Empty Build, section 7): the two spine skid registers at 150.2
  and 150.5 um, four reset registers at 74.9 to 76.0 um, and the four aclk
  synchronizer stages at 74.6 to 77.6 um. The other side of the mirroring
  tie moved none of them.
- The lane's hold at FF is +1.1 ps, met but thin.
- The mutant survivors written down in the README are unchanged: top 96,
  100, 102 and 108, lane 105, analog 26.
- The run took 5 h 57 min 35 s, against 4 h 31 min 41 s for release 1.0,
  which had no late change: each stage ran about 30% slower than in
  release 1.0 on the same machine, with the same thread counts and the
  same results. Why the machine was slower was not looked into.

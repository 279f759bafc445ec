Release 1.0: One Make Signoff From an Empty Build
=================================================

This record is the release run of the block. It is one uninterrupted
``make signoff`` on a clean clone of 380a10a, with an empty build folder
and nothing set on the command line, followed by ``signoff run
--release`` on each level. Nothing was stopped, restarted or edited
during the run. Flow figures come from the stages' logs and reports in
the clone's ``build/``. Sign-off figures come from ``signoff run
--record`` (in the run) and ``signoff run --release`` (after it).

The release commit is 380a10a. Its flow, RTL, constraints and tests are
those of afb8dfc; the two commits after afb8dfc change only the README,
the integration notes, the records and the layout pictures.

1. Run
------

The run started at 13:37:22 UTC with::

    git clone -q <repository> clean && cd clean && make signoff

``make signoff`` runs ``scripts/signoff.sh``. It lays out both
partitions side by side (8 and 7 threads), writes their timing views,
lays out both revisions of the top side by side (6 threads each) with the
partitions' sign-off runs and own checks beside them, and then runs the
top's sign-off runs and own checks.

The run ended at 18:09:03 UTC, 4 h 31 min 41 s after its start, and its
log's last line was::

    make signoff ended 2026-12-26 18:09:03 UTC: 19 passed, 0 failed

The 19 steps are the four sign-off runs, the floorplan and scan-flush
checks of every level, the refusal of a broken scan chain, the four-state
check, flat timing and hand-off views of each revision, and the
comparison of B0's views with A0's.

2. Partitions
-------------

Both partitions reached their final databases by 15:19, 1 h 42 min after
the start. The times below come from the stage databases and logs.

============================ ===================== =====================
stage                        lane (8 threads)      analog (7 threads)
============================ ===================== =====================
synthesis to clock tree      13:37 to 13:49        13:37 to 13:39
global route                 to 13:56              to 13:40
detailed route               1 h 12 min 45 s,      1 h 06 min 3 s,
                             to 0 violations       19 passes to 0
                                                   violations
ECO                          round 1 clean         rounds 1 and 2 edited
                                                   (29 and 7 hold cells),
                                                   round 3 clean
final database               15:14                 15:19
============================ ===================== =====================

Both partitions repeat the second clean run (Second Make Signoff From an
Empty Build, section 2) step for step: the same ECO rounds and edits, and
the same sign-off figures to the last digit. Their flow and RTL did not
change between 1512acb and 380a10a, and the thread counts are pinned.

3. Top
------

The partitions' timing views were written by 15:25, and both revisions
ran from synthesis on 6 threads each. The top's results below come from
the stage logs.

============================== ======================= =======================
stage                          A0                      B0
============================== ======================= =======================
synthesis to global route      to 15:38                to 15:36
global route                   setup +0.1 ps,          setup +3.0 ps,
                               hold +15.0 ps           hold +15.0 ps
detailed route                 19 min, 0 violations    19 min 47 s, 0
                                                       violations
ECO round 1                    -37.4 ps setup, -3.8 ps -26.6 ps setup, -4.6 ps
                               hold, 214 boundary hold hold, 6 boundary hold
                               endpoints, 23 slew      endpoints, 18 slew
                               pins, 1 clock pin at    pins, 6 clock pins at
                               113.3 ps; 395 cells     up to 117.4 ps; 148
                               new or resized          cells new or resized
ECO round 2                    -20.6 ps, 6, 12, 1      -3.8 ps, 2 slew pins,
                               clock pin at 108.0 ps;  6 clock pins at up to
                               22 cells                92.5 ps; 13 cells, one
                                                       aclk clock buffer
ECO round 3                    1 clock pin at          2 clock pins at up to
                               106.8 ps; one clock     90.6 ps; one clock
                               buffer                  buffer
ECO round 4                    clean                   clean
final database                 17:00                   17:18
============================== ======================= =======================

The ECO's clock-buffer step (afb8dfc) acted where the second clean run
had stopped. A0's leaf driver of ``analog_beam_data[26]`` was upsized to
BUFx12 in round 1 and BUFx16f in round 2, and round 3 gave the register
a clock buffer of its own. In B0, round 2 gave the four aclk synchronizer
stages a buffer behind their BUFx16f, and round 3 the two spine skid
registers. The logs read::

    clock slew: 1 pins of clknet_leaf_25_trunk_clk_tap_middle_net behind a BUFx8_ASAP7_75t_L at (102.330, 248.535)
    clock slew: 4 pins of clknet_3_1__leaf_trunk_aclk_tap_west_net behind a BUFx8_ASAP7_75t_L at (3.436, 202.567)
    clock slew: 2 pins of clknet_leaf_36_trunk_clk_tap_west_net behind a BUFx8_ASAP7_75t_L at (13.743, 273.308)

Both revisions' layouts ended at 17:19, 3 h 42 min after the start, and
their ECO stages had no round that failed.

4. Sign-off
-----------

The partitions' sign-off runs ran beside the top's layout, and the top's
after it, each with ``--record``, in the run. The verdicts and figures
are listed below. Setup is the worst at SS, and hold the worst over the
corners. IR drop is the worse rail.

========== ============== ============ ============ ============== ========
level      verdict        setup (SS)   hold         IR drop        power
========== ============== ============ ============ ============== ========
lane       SIGNOFF PASS   +15.0 ps     +1.1 ps      VDD 0.37%      24.7 mW
                                                    (VSS 0.33%)
analog     SIGNOFF PASS   +13.1 ps     +10.0 ps     VSS 0.62%      25.7 mW
                                                    (VDD 0.58%)
A0         SIGNOFF PASS   +19.3 ps     +10.5 ps     VDD 1.28%      132.2 mW
                                                    (VSS 1.02%)
B0         SIGNOFF PASS   +29.3 ps     +9.1 ps      VDD 1.28%      132.3 mW
                                                    (VSS 1.02%)
========== ============== ============ ============ ============== ========

The worst slack of func mode at SS and at FF, from the same runs, is
listed below.

========== ============ ============ ============ ============
level      setup SS     hold SS      setup FF     hold FF
========== ============ ============ ============ ============
lane       +15.0 ps     +23.6 ps     +146.5 ps    +1.1 ps
analog     +13.1 ps     +28.6 ps     +173.2 ps    +10.0 ps
A0         +19.3 ps     +16.2 ps     +170.0 ps    +10.5 ps
B0         +29.3 ps     +19.0 ps     +194.3 ps    +9.1 ps
========== ============ ============ ============ ============

The runs' last lines were::

    SIGNOFF PASS inversion_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS analog_weights: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS bfw_top_A0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS bfw_top_B0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` is N/A in the clone, which has no locked-limit folder beside it;
``signoff lock`` in the working checkout passes. ``record`` is N/A in a
``--record`` run, which writes the figures (``runs/signoff.csv``) rather
than compares them. DRC and LVS pass at every level, and no level has a
pin over its slew or capacitance limit. The worst clock pin at TT is
44.5 ps in the lane, 40.8 ps in the analog partition, 40.4 ps in A0 (the
aclk synchronizer's first stage) and 37.1 ps in B0, against 60 ps. The
A0 die is 131,777.7 um2 and the B0 die 125,188.7 um2.

The worst paths are these:

- lane: setup on ``est_data[9]`` into the write-data register of bank 9;
  hold on ``cfg_lambda[31]`` into ``lambda_q[31]`` at FF. This +1.1 ps is
  the thinnest margin of the release. It is met, and the lane's ECO edits
  hold only below 0 ps after its routed extraction.
- analog: setup on elem_ready into the clock gate of output slot 3.
- A0: setup on elem_ready into ``elem_data[146]`` of the element skid
  registers; hold inside the estimate distributor at FF.
- B0: setup on elem_ready into ``elem_data[16]``; hold on the input port
  ``s_axi_wdata[11]`` into ``wdata_q[11]`` at FF.

The partitions' figures equal those of the second clean run to the last
digit. A0's setup is 4.5 ps lower (+23.8 ps there) and B0's 0.8 ps lower:
the top's databases of the two runs have the same checksum up to
``4_place.odb`` and differ from the clock-tree stage's ``5_cts.odb`` on,
although the flow, the inputs and the thread count were the same. A0's
routed wire length is 190,999 um against 190,990 um, and its ECO round 1
read -37.4 ps against -33.6 ps. What in the tree stage varies between
runs was not read.

The mutant checks gave: lane 30 of 30 and 19 of 20 control mutants
caught, analog 29 of 30 and 20 of 20, each revision of the top 30 of 30
and 16 of 20. The survivors are those written down in the README.

5. Own Checks
-------------

The project's own checks ran in the run on the same databases, from
``scripts/signoff.sh``. The results are listed below.

============================== ==========================================
check                          result
============================== ==========================================
floorplan, lane                7 of 7; utilization 55.1%, SLVT 6.6%
floorplan, analog              7 of 7; utilization 47.9% (2,418 um2 over
                               5,046 um2), target 48% +/- 3; SLVT 7.5%
floorplan, A0                  12 of 12; widest plain channel 11.86 um;
                               SLVT 7.6%
floorplan, B0 against A0       13 of 13; north edge 640.170 to 608.161 um;
                               SLVT 7.4%
scan flush                     lane 4 of 4, analog 4 of 4, A0 24 of 24,
                               B0 24 of 24 chains (all 43,196 scan flops
                               of the block on passing chains); a broken
                               analog chain refused
four-state                     no control output unknown after reset
flat timing, A0                SS setup +19.3 ps, hold +16.2 ps; FF hold
                               +8.4 ps; no unconstrained endpoint
flat timing, B0                SS setup +29.3 ps, hold +8.2 ps; FF hold
                               +8.4 ps; no unconstrained endpoint
hand-off views, A0 and B0      built and read back (``HANDOFF CHECK
                               PASS``)
B0 views against A0            22 of 22
============================== ==========================================

The hand-off views built for each revision, in ``build/handoff/A0`` and
``build/handoff/B0``, are: ``bfw_top.gds``, ``bfw_top.lef``,
``bfw_top_ss.lib``, ``bfw_top_tt.lib``, ``bfw_top_ff.lib``,
``bfw_top.v``, ``bfw_top_physical.v``, ``bfw_top_ss.spef``,
``bfw_top_tt.spef``, ``bfw_top_ff.spef``, ``bfw_top_func.sdc``,
``bfw_top_shift.sdc``, ``bfw_top_pins.txt``, and the partitions'
netlists, SPEF and SDC (``inversion_lane.*``, ``analog_weights.*``) for
flat timing. The read-back found 633 of the 642 pins of each corner's
Liberty with arcs, and named each of the nine without one and why: the
address bits ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` drive
nothing, ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant 0, and
``test_mode`` is held at 0 in func mode. The other two of the nine are
the supply pins.

Flat timing gives the clock insertion of every level at SS in func
(A0): the top's registers 748.2 to 825.6 ps (mean 778.1 ps), the lanes'
699.7 to 781.9 ps, and the analog partition's 696.0 to 777.8 ps; aclk
783.5 to 807.7 ps.

6. Release Runs
---------------

After the run, each level's ``signoff run --release`` ran in the clone
on the run's databases, each in a folder of its own (``--out``): the
partitions' from 15:54 and 16:07, beside the top's layout, with 3 jobs
each; A0's from 17:52 and B0's from 18:07, beside the top's own checks
and a CI run, with 5 jobs each. The last lines were::

    SIGNOFF PASS inversion_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS analog_weights: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bfw_top_A0: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS bfw_top_B0: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Each ``--release`` run's ``record`` check compared its figures with those
that the ``--record`` run wrote, and passed. Their figures equal those of
section 4. A0's ended at 18:33 and B0's at 18:45. The release is
therefore 380a10a: every level is signed off from one ``make signoff``
at that commit, and ``signoff/pending`` is empty.

7. Far Clock Sinks
------------------

The second clean run left open why the top's clock tree put a register
87 um from its leaf buffer. The tree stage's databases of this run
(``5_cts.odb`` of each revision, before the ECO) were read with
``scripts/clock_sinks.tcl``. It measures, for every register clock pin on
a leaf net of a trunk tap, the distance (x plus y) from the pin to the
net's driver. The counts are listed below.

============== ======== ========= ========= ========= ========= ==========
revision       pins     0-20 um   20-40 um  40-60 um  60-80 um  over 80 um
============== ======== ========= ========= ========= ========= ==========
A0             2,709    2,682     21        1         4         1 (91.1)
B0             2,716    2,699     6         1         8         2 (150.2,
                                                                150.5)
============== ======== ========= ========= ========= ========= ==========

The far sinks are these:

- A0: ``analog_beam_data[26]`` (91.1 um) on leaf 25 of the middle tap.
  That leaf's other six registers lie at y = 168 to 226 um, and this one
  at y = 291.9 um. The register stood at the same place in
  ``4_place.odb``, so the tree builder, not a later stage, put it there.
  Leaf 24 of the same tap has its buffer 6.1 um from the register.
- B0: ``skid_data[3]`` and ``skid_data[11]`` of the estimate spine
  (150.5 and 150.2 um) on leaf 36 of the west tap, with four reset
  registers (``reply``, ``partition_rst_n``, ``partition_settling``,
  ``partition_rst_pipe[0]``, 74.9 to 76.0 um). Leaf 29 has its buffer
  5.3 and 5.5 um from the two skid registers, and leaf 37 is 2.9 to
  4.6 um from the four others.
- Both: the four stages of the aclk reset synchronizer (74.6 to 77.8 um)
  on the one aclk leaf that serves them. No other aclk leaf buffer lies
  nearer: these four registers sit apart from the other aclk registers.

The tree builder's log of the middle tap reads ``Best clustering solution
was found from clustering size of 10 and clustering diameter of 50``. Its
cluster of leaf 25 spans 123 um in y, so the diameter is not a bound that
holds for every sink. The builder's source is not on this machine, so how
the clustering lets such a sink in was not read further. The cause is
therefore the tree builder's sink clustering, which joined these
registers to clusters far away while a leaf of the same tap stands a few
um from them.

A trial with the same script (``CLOCK_SINKS_TRIAL=1``) on this run's
``5_cts.odb`` moved every register clock pin over 60 um from its driver
to the leaf net of the same tap whose driver is nearest, in the session
only. It brought the far clk registers to within 6.1 um of a driver, and
left the worst setup and hold slack at the tree
stage as they were (A0 +5.8 ps and +6.4 ps, B0 +12.3 ps and +6.3 ps, at
SS on placement parasitics). The aclk synchronizer has no nearer aclk
leaf. The trial was not carried on to routing, and the flow does not
have this step: the ECO's clock buffer (afb8dfc) mends the slew of these
pins in the run above.

8. What Stays Open
------------------

- The far clock pins of section 7 are mended by the ECO's clock buffers,
  not at their cause; a step that moves them to the nearest leaf of their
  tap after the tree was tried at the tree stage only.
- The top's tree stage does not repeat exactly from run to run (section
  4). The figures of this record are those of this run.
- The lane's hold at FF is +1.1 ps, met but thin.
- The ``test_mode`` input still has no buffer at its port, so the
  block's hand-off views limit its own inputs to 100 ps.
- The mutant survivors written down in the README are unchanged: top 96,
  100, 102 and 108, lane 105, analog 26.

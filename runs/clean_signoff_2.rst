Second Make Signoff From an Empty Build
=======================================

This record follows One Make Signoff From an Empty Build, whose A0 ECO
stage failed. This run is ``make signoff`` on a clean clone of 1512acb,
with an empty build folder and nothing set on the command line. Its top
ECO stage stopped making progress on clock slew at round 3. The run was
stopped there, the ECO was changed (afb8dfc), and both revisions went on
from round 4 with the change. So the layouts below come from one run, but
not from one uninterrupted ``make signoff``. Flow figures come from the
stages' logs and reports in the clone's ``build/``. Sign-off figures come
from ``signoff run --record`` and ``signoff run --release``.

1. Changes Before the Run
-------------------------

Two changes went into the run.

- ECO delay cells on the branch pin (557ae04, from the earlier record,
  section 7). The delay cell of a path from a partition output goes on the
  path's input pin nearest its endpoint that keeps 60 ps of setup.
- Analog hold allowance (1512acb). The floorplan sizes the core with an
  allowance for hold cells on each SRAM input. It allowed five ``BUFx2``
  (0.073 um2 each) a pin. Hold repair used ``HB4xp67`` delay cells
  (0.102 um2 each), and the earlier clean run ended with 3,634 of them on
  the partition's 678 SRAM inputs, 5.4 a pin. Its utilization was 51.5%
  against the target of 48% +/- 3. The allowance is now six ``HB4xp67`` a
  pin, 415 um2 against 247 um2. The partition keeps its height of 92.34 um
  and its core widens by 3.8 um. The die's width comes from the lanes, so
  the die keeps its size (A0 205.848 x 640.170 um).

2. Partitions
-------------

The run started at 07:33:58 UTC. Both partitions reached their final
databases by 09:10. The times below come from the stage logs.

============================ ===================== =====================
stage                        lane (8 threads)      analog (7 threads)
============================ ===================== =====================
synthesis to clock tree      07:34 to 07:44        07:34 to 07:36
global route                 to 07:52              to 07:37
detailed route               1 h 09 min, 5 passes  1 h 03 min, 22 passes
                             to 0 markers          to 0 markers
ECO                          round 1 clean         rounds 1 and 2 edited
                                                   (29 and 7 hold cells),
                                                   round 3 clean
final database               09:06                 09:10
============================ ===================== =====================

The analog partition's core is now 117.126 x 92.340 um (113.3 um wide
before). Its utilization was 45.7% after the clock tree and 47.8% after
global route. Its detailed route ended with no marker at the calibration
SRAM this time. Its ECO's first round read -6.6 ps of setup (the elem_ready
select of the output slots' clock gates, which the useful-skew buffers
mend) and -53.1 ps of hold.

3. Top
------

The partitions' timing views were written by 09:15, and both revisions
ran from synthesis on 6 threads each.

============================== ======================= =======================
stage                          A0                      B0
============================== ======================= =======================
synthesis to global route      09:15 to 09:27          09:15 to 09:26
global route                   setup +0.1 ps,          setup +3.0 ps,
                               hold +15.0 ps           hold +15.0 ps
detailed route                 20 min, 0 markers       20 min, 0 markers
ECO round 1                    -33.6 ps, 215 boundary  -33.1 ps, 6 boundary
                               hold endpoints, 22      hold endpoints, 18
                               slew pins, 1 clock pin  slew pins, 6 clock
                               at 112.8 ps             pins at up to 117.4 ps
ECO round 2                    -26.0 ps, 6, 12, 1      -7.3 ps, 2 slew pins,
                               clock pin at 107.6 ps   6 clock pins at up to
                                                       92.5 ps
ECO round 3                    1 clock pin at          6 clock pins at up to
                               106.4 ps                111.8 ps
ECO round 4 (afb8dfc)          1 clock pin; one clock  6 clock pins; two
                               buffer                  clock buffers
ECO round 5                    clean                   clean
final database                 11:30                   11:31
============================== ======================= =======================

A0's setup and hold were met after round 2, and B0's after round 3. In
both, what was left was clock slew at TT, which sign-off limits to 60 ps
at register clock pins.

- A0: ``analog_beam_data[26]`` on the net of
  ``clkbuf_leaf_25_trunk_clk_tap_middle_net``. The register sits at
  (104.6, 291.9) um and its leaf buffer at (100.1, 205.2) um, 87 um away,
  with 23.9 fF of wire on the net. The clock tree put it there, and no
  later stage moved it. The ECO upsized the buffer from BUFx8 to BUFx12 in
  round 1 and to BUFx16f in round 2. The pin read 112.8, 107.6 and
  106.4 ps.
- B0: ``skid_data[3]`` and ``skid_data[11]`` of the estimate spine on the
  leaf net of ``clkbuf_leaf_36_trunk_clk_tap_west_net`` (117.4, 92.5 and
  111.8 ps after upsizing to BUFx16f). Also the four aclk reset
  synchronizer stages on a branch net of the aclk tap, at 62.7 to 65.0 ps
  behind a BUFx16f.

A BUFx16f has no larger size in the ECO's list. So round 3 had no edit for
the clock pins, and it edited only 2 (A0) and 1 (B0) cells for other
reasons. The rounds left would have done the same until the stage failed
at round 7. The run was stopped at 11:06, after round 3 of each revision
had written its database.

The change (afb8dfc) gives the ECO one more step. When a clock pin is over
the limit in the TT report and its driver has no larger size, the pins of
that net that are over the limit get a clock buffer of their own
(``ECO_CLOCK_BUFFER``, a BUFx8). The buffer goes halfway between the
driver and the pins' centre, which splits the wire in two. Both revisions
went on from round 4 on 7 threads each, with::

    make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=A0 \
      THREADS=7 ECO_FIRST_ROUND=4 -o build/bfw_top/6_route.odb \
      -o build/bfw_top/6_route.spef finish

Round 4 logged::

    clock slew: 1 pins of clknet_leaf_25_trunk_clk_tap_middle_net behind a BUFx8_ASAP7_75t_L at (102.330, 248.535)
    clock slew: 2 pins of clknet_leaf_36_trunk_clk_tap_west_net behind a BUFx8_ASAP7_75t_L at (13.743, 273.308)
    clock slew: 4 pins of clknet_3_1__leaf_trunk_aclk_tap_west_net behind a BUFx8_ASAP7_75t_L at (3.436, 202.567)

Round 5 judged both revisions clean, with no clock pin over 60 ps at TT.
The flow's figures on the final databases are setup +23.2 ps and hold
+10.9 ps for A0, and +30.1 ps and +10.3 ps for B0. The cause of the far
register is in the top's clock tree, which clusters a register with a
leaf 87 um away. That cause was not read further.

4. Sign-off
-----------

The partitions' sign-off runs ran beside the top's layout, each with
``--record``, and then each with ``--release`` at afb8dfc. The partitions'
layouts do not depend on that commit's change, which acts only in the
ECO rounds of the top after the partitions were done. The top's runs
(``--record``, then ``--release``) ran on the final databases of section 3.

The verdicts and figures are listed below. Setup is the worst at SS, and
hold the worst over the corners. IR drop is the worse rail.

========== ============== ============ ============ ============== ========
level      verdict        setup (SS)   hold         IR drop        power
========== ============== ============ ============ ============== ========
lane       SIGNOFF PASS   +15.0 ps     +1.1 ps      VDD 0.37%      24.7 mW
                                                    (VSS 0.33%)
analog     SIGNOFF PASS   +13.1 ps     +10.0 ps     VSS 0.62%      25.7 mW
                                                    (VDD 0.58%)
A0         SIGNOFF PASS   +23.8 ps     +10.9 ps     VDD 1.28%      132.2 mW
                                                    (VSS 1.02%)
B0         SIGNOFF PASS   +30.1 ps     +9.8 ps      VDD 1.28%      132.3 mW
                                                    (VSS 1.02%)
========== ============== ============ ============ ============== ========

Each ``--record`` run ended with ``SIGNOFF PASS``, the partitions with 26
checks passed and the top's revisions with 29. ``lock`` was N/A in the
clone, which has no locked-limit folder beside it. ``signoff lock`` in the
working checkout passes. DRC and LVS pass at every level, and every level
has 0 pins over its slew and capacitance limits. The worst clock pin at TT
is 40.4 ps in A0 and 37.1 ps in B0, against 60 ps.

The worst setup paths are these:

- lane: ``est_data[9]`` into the write-data register of bank 9.
- analog: elem_ready into the clock gate of output slot 3.
- A0: elem_ready into ``elem_data[149]`` of the element skid registers.
- B0: ``lambda[11]`` into the lane 1 pin ``cfg_lambda[11]``.

Every worst hold is at FF. The lane's, +1.1 ps, is on its input port
``cfg_lambda[31]`` into ``lambda_q[31]``, 1.2 ps less than in the earlier
clean run. The lane's ECO edits only for a hold below 0 ps after the
routed extraction, and it found nothing to edit. So this margin is thin,
but it is met. The A0 die is 131,777.7 um2 and the B0 die
125,188.7 um2, the same as before.

The ``--release`` runs, in folders of their own:

- lane, at 1512acb: ``SIGNOFF PASS inversion_lane: 27 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, goals, faults``
- analog, at 1512acb: ``SIGNOFF PASS analog_weights: 27 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, goals, faults``
- B0, at afb8dfc: ``SIGNOFF PASS bfw_top_B0: 30 passed; not applicable:
  lock, frozen, antenna, rebuilt``
- A0, at afb8dfc: ``SIGNOFF PASS bfw_top_A0: 30 passed; not applicable:
  lock, frozen, antenna, rebuilt`` (its second run, below)

The ``record`` check of each ``--release`` run compares its figures with
those that the ``--record`` run wrote, and it passed. The top's two
``--release`` runs first ran side by side with 4 jobs each, beside the
own checks. The kernel stopped A0's run for memory after its gate-level
simulation (``Out of memory: Killed process 28345 (python3)``, with an
anon-rss of 13,147,348 kB),
and it printed no verdict. A0's run was started again with 6 jobs, beside
B0's run and a CI run.


5. Own Checks
-------------

The project's own checks ran in the run on the same databases. Those of
the partitions ran beside the top's layout, in ``scripts/signoff.sh``.
Those of the top ran after its sign-off, from the same script's lines, in
a script of the same commands, because the run had been stopped (section
3). The results are listed below.

============================== ==========================================
check                          result
============================== ==========================================
floorplan, lane                7 of 7; utilization 55.1%
floorplan, analog              7 of 7; utilization 47.9% (2,418 um2 over
                               5,046 um2), target 48% +/- 3
floorplan, A0                  12 of 12; widest plain channel 11.86 um
floorplan, B0 against A0       13 of 13; north edge 640.170 to 608.161 um
scan flush                     lane 4 of 4, analog 4 of 4, A0 24 of 24,
                               B0 24 of 24 chains; a broken analog chain
                               refused
four-state                     no control output unknown after reset
flat timing, A0                SS setup +23.8 ps, hold +18.5 ps; FF hold
                               +8.4 ps
flat timing, B0                SS setup +30.8 ps, hold +8.1 ps; FF hold
                               +8.4 ps
hand-off views, A0 and B0       built and read back (``make ... handoff``)
B0 views against A0            22 of 22
============================== ==========================================

The analog floorplan check, which failed on 51.5% in the earlier clean
run, passes with the new hold allowance.

6. What Stays Open
------------------

- One uninterrupted ``make signoff``. The layouts here are from one run
  from an empty build, but the top's ECO stage was stopped at round 3 and
  went on from round 4 with a changed script, and the partitions ran at
  1512acb. Closure from one ``make signoff`` and release 1.0 therefore
  wait for a run at afb8dfc or later. This run reached the top's sign-off
  4 h 2 min after its start, and ended its own checks at 12:30, 4 h 56 min
  after it.
- Why the top's clock tree clusters a register with a leaf 87 um away was
  not read. The ECO now mends the slew that results, but the register's
  clock arrives through one more buffer.
- The ``test_mode`` input still has no buffer at its port, so the block's
  hand-off views limit its own inputs to 100 ps.

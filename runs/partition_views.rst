Slew-Aware Partition Views
==========================

This record goes on from Closure on the Rebuilt Layouts, on the same
machine and build folder. It takes up what that record left open at the
top: flat timing of A0 failed at SS while the top's own sign-off passed,
and the partitions' input pins saw slews that no view limited. The
partitions' databases are those of that record; only their timing views
and the top's ECO rounds are new. Flow figures come from the stages' logs
and reports in ``build/``; sign-off figures from ``signoff run``.

1. Cause
--------

``write_timing_model`` gives each input pin of a partition one scalar
setup and hold value, computed at an ideal edge on the input, and (a trial
on the lane with derates of 0.5 early and 2.0 late changed no value of the
written model) with no derate. The top's sign-off derates the view's delay
arcs as cells, but a check value is not a delay, so two things that flat
timing charges to a path into a partition were missing at the top:

- the slew at the pin: the lane's ``cfg_lambda[12]`` setup value at SS goes
  from -113.8 ps at a 5 ps input slew to -18.8 ps at 300 ps (a model
  written at each slew), and A0 drove that pin at 281.7 ps;
- the partition's own 5% derates on its capture clock and its data path:
  30 ps on ``cfg_lambda[12]`` at SS, up to 65.2 ps of setup and 34.0 ps of
  hold on the lane's pins (section 2).

A probe of the A0 database of the earlier record read the slew at every
partition input pin at SS: 664 over 100 ps, 603 over 150, 465 over 200 and
153 over 250 ps; the lanes' scan inputs up to 1,476.9 ps, above the 320 ps
limit of the cells behind them, which no view stated.

2. The Views
------------

``flow/top/views.tcl`` now writes each partition's timing view of a corner
in one session as five models, with every data input driven at 5, 40, 80,
160 and 300 ps in turn, and merges them:

- each setup, hold, recovery and removal value becomes a table over the
  constrained pin's transition at those five slews;
- each such value is shifted by what the 5% derates of the sign-off rules
  take from the pin's worst slack in the session (the capture clock early
  and the data late for setup, the capture clock late and the data early
  for hold; the port budget's reference register, which stands for the
  top's launching register, is left underated);
- the delay arcs come from a sixth model without derates, since the top
  derates them as cells;
- every input pin gets a ``max_transition`` of 300 ps, which the top's
  repair and its sign-off's electrical check then hold.

The cells behind the pins allow 320 ps, but the input wires add to it: with
320 ps on every input, 177 pins inside the lane read over their limit (the
worst 327.0 ps at a hold buffer) and 77 in the analog partition (331.8 ps).
At 300 ps none does, and the session now stops if any does; it stopped on
a run with 320 ps as the last slew. The merge stops on any difference
between the models outside a check table (seen on a copy with one delay
value changed).

The largest shifts that the derates add, by corner (ps):

============= ========== ========== ========== ========== ========== ==========
Partition     SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
============= ========== ========== ========== ========== ========== ==========
lane          65.2       34.0       50.4       25.4       42.4       20.0
analog        55.0       28.9       42.0       21.1       35.0       16.1
============= ========== ========== ========== ========== ========== ==========

On ``cfg_lambda[12]`` at SS the setup value went from -115.5 ps (one
scalar) to a table from -84.0 ps at 5 ps to +15.8 ps at 300 ps; the
derate shift alone is 29.8 ps, close to the 31.6 ps by which flat timing
read that path below the top's figure.

Read on the unchanged databases of the earlier record, the new views gave
A0 -9.4 ps of setup at SS (``u_lane1/cfg_lambda[12]``; flat timing had
read -6.8 ps) and 34 pins over their slew limit, and B0 +9.7 ps (flat:
+10.3 ps) and 64 pins.

3. Top ECO on the New Views
---------------------------

Both revisions went on from their routed and ECO-edited databases of the
earlier record: the views changed the timing only, not the abstracts, so
no layout stage before the ECO had a new input. Each ECO stage went on from
the last edited round (``ECO_FIRST_ROUND``) with more rounds allowed on the
command line (``ECO_ROUNDS``). The round times are the stage's own (about
22 minutes a round that routes, 75 seconds one that only judges).

================ ========== ================================================= =====================================
Revision, round  commit     what the round read                               edits
================ ========== ================================================= =====================================
A0, 5            dcf9c2c    setup -9.4 ps (``u_lane1/cfg_lambda[12]``), 34    86 cells new or resized (71 new
                            slew pins                                         buffers raised to BUFx4)
A0, 6            dcf9c2c    1 boundary hold endpoint under 30 ps, 1 slew pin  4 cells
A0, 7            dcf9c2c    clean at 30 ps                                    (flat timing then failed, below)
A0, 7 again      f1a8362    66 boundary hold endpoints under 45 ps            68 delay cells
A0, 8            f1a8362    2 boundary hold endpoints under 45 ps             2 delay cells
A0, 9            f1a8362    clean                                             GDS
================ ========== ================================================= =====================================

Flat timing of A0 after its first clean round passed setup at SS (+26.8 ps;
it had read -6.8 ps) but read hold at -1.2 ps on the same path as before,
``u_lane1/sts_drops[6]`` to ``u_regs.lane_drops_q[22]``. A view's delay
arc is the latest path: for ``sts_drops[6]`` at SS, 457.3 ps against
435.4 ps for the earliest, and the top's early derate of the arc does not
reach the earliest path. The ECO's hold margin on paths from partition
outputs went from 30 to 45 ps (f1a8362), the measured 33.5 ps gap with
some room, and A0 went on from its round 6.

B0 took a longer way. Its round 4 (dcf9c2c) read 64 pins over their slew
limit and edited 156 cells (its first try stopped on DRT-1231 at a pin the
edits had not touched, and ran again with that net routed anew). Its round
5 at 30 ps was stopped when the margin changed, and the stage went on from
round 5 at 45 ps:

================ ========== ================================================= =====================================
Revision, round  commit     what the round read                               edits
================ ========== ================================================= =====================================
B0, 4            dcf9c2c    64 slew pins                                      156 cells
B0, 5            f1a8362    161 boundary hold endpoints under 45 ps, 1 slew   196 cells
                            pin
B0, 6            f1a8362    setup -13.3 ps (``elem_ready`` to                 6 cells
                            ``u_beam_path.u_elem_port.skid_data[79]``)
B0, 7            f1a8362    setup -34.8 ps, 23 slew pins on one net (a        ended by the kernel for memory
                            BUFx24 to the skid registers' AO21 selects, up    during its reroute
                            to 343.3 ps)
B0, 7 again      ab14763    the same                                          the net's 23 loads in three groups
                                                                              behind BUFx6f (section 4)
B0, 8            ab14763    setup -36.3 ps on the same path                   stopped
B0, 5 again      ab14763    1 slew pin (30 ps margin)                         28 cells
B0, 6            ab14763    clean                                             GDS
================ ========== ================================================= =====================================

The path that B0 lost is the elem_ready select of the element port's skid
registers: round 5 put a delay cell (HB1xp67, 28.8 to 35.8 ps routed) on
the D pin of skid registers that the analog partition's element words
reach through the same AO21, and the delay-cell step asks of a pin only
30 ps of setup room plus 15 ps for each larger cell, less than the cell
and the reroute took there. Sizing found nothing more in two rounds. So
B0's stage went on from round 5 with the margin at 30 ps on the command
line (``ECO_BOUNDARY_HOLD_MARGIN=30``), the value under which B0's earlier
layout had passed flat timing (+9.6 ps at SS); flat timing of this B0
passes too (section 5). The committed setting stays 45 ps, which A0 met.
A delay cell on the branch that only the short path uses (the AO21 input
from the analog partition) would serve both margins; it was not built.

4. ECO Slew Repair of a Strongest Driver
----------------------------------------

Where the driver of a pin over its slew limit has no larger drive, the ECO
used to put one buffer halfway to the first such pin and leave the rest of
the net to a later round. It now takes every pin of that net over the
limit, sorts them along the net's longer side, and puts each group of at
most eight behind a BUFx6f at the group's middle (ab14763). On B0's skid
select net that made three groups of 8, 8 and 7 and cleared the slew; the
pins that came after in the same pass then saw the new buffers as their
drivers, which the step raised to BUFx8. No earlier ECO round of any level
had taken this branch, so no other result changes with it.

5. Results
----------

Sign-off (``signoff run --record``; A0 at f1a8362, B0 at 74d5075; the
partitions' runs of 3fd7c30 stand, their layouts unchanged):

============ ============== ============ ============ ========== ======== =====================
Level        verdict        setup (SS)   hold (FF)    IR drop    power    checks
============ ============== ============ ============ ========== ======== =====================
lane         SIGNOFF PASS   +21.9 ps     +10.0 ps     0.34%      24.8 mW  27 passed (3fd7c30)
analog       SIGNOFF PASS   +8.4 ps      +10.1 ps     0.50%      25.7 mW  27 passed (3fd7c30)
top A0       SIGNOFF PASS   +32.8 ps     +10.5 ps     1.30%      132.4 mW 30 passed
top B0       SIGNOFF PASS   +30.0 ps     +10.2 ps     1.30%      132.5 mW 30 passed
============ ============== ============ ============ ========== ======== =====================

The top's IR drop is that of VSS (VDD: 0.88% in both), worst rail at
y = 68.037 um in both (``scripts/rail_drop.py`` on sign-off's map).

Own checks on the same databases:

=============================== ======================================================
check                           result
=============================== ======================================================
floorplan, A0                   12 of 12 (7.3% SLVT, widest plain channel 11.86 um)
floorplan, B0 against A0        13 of 13 (7.9% SLVT; die 640.170 to 608.161 um high)
scan flush                      A0 24 of 24; B0 24 of 24 (43,708 cycles each)
flat timing, A0                 pass: SS setup +26.8 ps, hold +27.3 ps; FF setup
                                +171.5 ps, hold +10.1 ps (func and shift)
flat timing, B0                 pass: SS setup +26.8 ps, hold +10.1 ps; FF setup
                                +167.7 ps, hold +10.1 ps (func and shift)
hand-off views, A0 and B0       read back, pass
B0 views against A0             22 of 22
=============================== ======================================================

Before this record flat timing of A0 read -6.8 ps of setup and -1.0 ps of
hold at SS. The lanes, the analog partition and the four-state check were
not run again: their RTL and layouts are those of 3fd7c30, whose runs
passed (Closure on the Rebuilt Layouts, section 6).

The hand-off views of the block are written by the same script. With
300 ps at every input of the block, its session stopped on two pins over
their limit: the ``test_mode`` port's one INVx1, 211 um away with no input
buffer, at 492.6 ps, and input buffer ``input173`` at 321.9 ps. The
block's own inputs are therefore limited to 100 ps in its views
(``HANDOFF_INPUT_SLEWS``, 74d5075), with which both revisions' views were
written and read back; an input buffer at ``test_mode`` would lift that.

6. Lane Routing Trial
---------------------

The lane takes about four hours to its final database on 8 threads: 1 h 44
min of detailed routing (19,039 markers after the first pass) and an ECO
round whose reroute took 1 h 46 min to repair the slew of 15 cells, which
global routing had left 0.4 to 16.3 ps over the limit. A trial from the
lane's ``5_cts.odb`` in a folder of its own ran the global-route stage with
two changes, made by

::

    sed -e 's/^set_global_routing_layer_adjustment $bottom-$top 0.25/&\nset_global_routing_layer_adjustment M2 0.5\nset_global_routing_layer_adjustment M3 0.4/' \
        -e 's/^repair_design$/repair_design -slew_margin 15 -cap_margin 10/' flow/scripts/route.tcl

Its global route moved demand from M2 and M3 (111,219 and 238,688 against
132,987 and 283,593 before) to M4 and M5 (66,916 and 140,810 against
45,474 and 94,570), with no overflow, setup +0.5 ps and hold +9.1 ps
(before: +0.1 ps and +8.9 ps).
Its first detailed route (5 threads) was stopped at 40% of the first pass
to free memory for B0's ECO, which the kernel had ended once. Run again on
8 threads once the top's runs had ended, it gave, against the lane's
detailed route of the rebuild (8 threads):

============ ============================ ============================
pass         trial                        before
============ ============================ ============================
1            16,869 markers, 17 min 26 s  19,039 markers, 23 min 21 s
2            1,733 markers, 24 min 02 s   2,301 markers, 32 min 20 s
============ ============================ ============================

It was stopped at the start of its third pass, for the end of the session:
whether it ends clean, how long it takes in all, whether its timing holds
after routing and whether the slew margin spares the lane's ECO its reroute
were not measured. The flow was not changed.

The mutant check of both top runs caught 30 of the drawn mutants and 16
of the control draw, and 4 of the control draw survived: ``count_event[1]``
stuck at 0 as the condition of the counters' low-half flag
(``rtl/top/top_regs.sv``, line 172), and three in the lanes
(``lane_cmac.sv`` line 112, ``lane_output.sv`` line 79,
``lane_sequencer.sv`` line 698). The first shows only after 65,536
precoders; a copy of ``top_regs.sv`` with that fault made by hand, run in
the counters' unit bench (``tests/unit/top/counter.sh`` with the copy in
place of the file), failed with 224,988 of 300,000 cycles wrong. No test
was written for the three in the lanes.

CI (``bash .ci/run`` on a clean clone of 74d5075, empty home) gave
``12 passed, 0 failed`` in 10 min 9 s, beside B0's sign-off run.

7. Not Run
----------

No single ``make signoff`` from an empty build ran. ``signoff run
--release`` was not run and release 1.0 is not made. The delay cell on the
short branch (section 3), an input buffer at ``test_mode`` and shared delay
cells in the top's clock trunk were not built.

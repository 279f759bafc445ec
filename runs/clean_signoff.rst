One Make Signoff From an Empty Build
====================================

This record follows Slew-Aware Partition Views. Every level there was
signed off, but from databases laid out stage by stage over several
sessions, with some ECO rounds continued by hand from the command line.
This run is ``make signoff`` on a clean clone of fd9df35, with an empty
build folder and nothing set on the command line. Flow figures come from
the stages' logs and reports in the clone's ``build/``. Sign-off figures
come from ``signoff run --record``.

1. Changes Before the Run
-------------------------

Three changes to the flow went into fd9df35 so that the run fits the time
it has and does not need settings on the command line.

- Lane global route. M2 and M3 are derated further (adjustments of 0.5 and
  0.4 over the 0.25 of every signal layer), and the design repair aims 15%
  under the slew limit and 10% under the capacitance limit. This is the
  trial of the earlier record (section 6), now set in the lane's settings
  (``ROUTE_LAYER_ADJUSTMENTS``, ``ROUTE_SLEW_MARGIN``, ``ROUTE_CAP_MARGIN``).
  Other levels keep their routing as it was.
- Top ECO. Up to six rounds may edit (four before). B0 keeps the 30 ps
  boundary hold margin under which its signed-off layout passed flat
  timing. At 45 ps its ECO had driven the elem_ready select path to
  -36.3 ps (Slew-Aware Partition Views, section 3).
- ``scripts/signoff.sh`` runs the levels side by side. The partitions run
  together on 8 and 7 threads. The two revisions of the top run together
  on 6 threads each, with the partitions' sign-off runs and own checks
  beside them. Then come the two top sign-off runs together, and then the
  top's own checks and hand-off views, one chain for each revision.

2. Partitions
-------------

The run started at 02:05:51 UTC. Both partitions reached their final
databases before 04:00, in under two hours each. The times below come from
the stage logs.

============================ ===================== =====================
stage                        lane (8 threads)      analog (7 threads)
============================ ===================== =====================
synthesis to clock tree      02:05 to 02:16        02:05 to 02:07
global route                 to 02:24              to 02:09
detailed route               1 h 14 min, 6 passes  1 h 07 min, 17 passes
                             to 0 markers          to 2 markers
ECO                          round 1 clean (79 s)  round 1 edited 34
                                                   cells and routed the
                                                   2 markers' nets again
                                                   (39 min), round 2
                                                   clean
final database               03:44                 03:58
============================ ===================== =====================

The lane's global route matched the trial of the earlier record to the
figure (8,193.7 um2, setup +0.5 ps). Its detailed route left 16,869, 1,733,
1,119, 14, 3 and 0 markers after its passes, and took 1 h 14 min against
1 h 44 min for the lane of Rebuild From an Empty Build. Its ECO found
nothing to edit (setup +16.1 ps and hold +3.3 ps in the flow), so the
reroute of about an hour for 15 cells of slew is gone. The lane took
1 h 39 min to its final database, against about 4 hours before.

The analog partition's detailed route again ended on two markers at the
calibration SRAM. Its ECO routed their net again with the SRAM's edge
track closed, which reached 0 markers after 32 iterations.

3. Top
------

The partitions' timing views were written from their final databases by
04:03, and both revisions ran from synthesis on 6 threads each.

============================== ======================= =======================
stage                          A0                      B0
============================== ======================= =======================
synthesis to global route      04:03 to 04:16          04:03 to 04:13
global route                   setup +0.1 ps,          setup 0.0 ps,
                               hold +15.0 ps           hold -89.8 ps
                                                       (partition boundary)
detailed route                 25 min                  23 min
ECO round 1                    -64.4 ps, 192 boundary  -45.8 ps, 14 boundary
                               hold endpoints, 10      hold endpoints, 13
                               slew pins               slew pins
ECO round 2                    -30.6 ps, 10, 13        -26.1 ps, 1 slew pin
ECO round 3                    -7.5 ps, 6              clean
ECO round 4                    -15.2 ps, 4
ECO round 5                    -5.1 ps, 3
ECO round 6                    -4.1 ps, 1
ECO round 7                    -3.9 ps, 1: stage failed
final database                 none                    05:19
============================== ======================= =======================

Each A0 round took 19 to 22 minutes, most of it in the reroute. The stage
failed at 06:45 with the line::

    ECO round 7 on 6_eco_6.odb: setup WNS -3.9 ps; 1 boundary hold endpoints under 45 ps

and the run stopped with ``FAIL  top layout (A0 2, B0 0)``. The failing
path runs from elem_ready into ``elem_data[106]`` of the element skid
registers, and it carries one hold cell from each of rounds 2 to 5 on the
register's D pin::

      18.5 1608.1 ^ eco2_hold_0_35947/Y (BUFx2_ASAP7_75t_SL)
      25.1 1633.3 ^ eco3_hold_0_15957/Y (HB1xp67_ASAP7_75t_R)
      28.5 1661.8 ^ eco4_hold_0_25961/Y (HB1xp67_ASAP7_75t_R)
      30.7 1692.5 ^ eco5_hold_0_35969/Y (HB1xp67_ASAP7_75t_R)

Those cells meet the 45 ps boundary hold margin of the analog partition's
element data, which reaches the same D pin through an AO21. Each round's
sizing then met setup with 30 ps to spare, and the reroute of the next
took it back. B0, at its 30 ps margin, closed in two editing rounds and
ends with +0.6 ps on the same kind of path. The earlier record saw the
same mechanism drive B0 to -36.3 ps at 45 ps.

4. Sign-off
-----------

The partitions' sign-off runs ran beside the top's layout, each with
``--record``.

========== ============== ============ ============ ========== ========
level      verdict        setup (SS)   hold (FF)    IR drop    power
========== ============== ============ ============ ========== ========
lane       SIGNOFF PASS   +16.1 ps     +2.3 ps      0.37%      24.8 mW
analog     SIGNOFF PASS   +7.7 ps      +7.1 ps      0.47%      25.7 mW
========== ============== ============ ============ ========== ========

The lane's hold at FF is 7.7 ps less than on the layout of Rebuild From an
Empty Build (+10.0 ps), and its setup 5.8 ps less. Its ECO judges hold
against 0 ps after the routed extraction and found nothing under it.

The run's own sign-off of the top waits for both revisions, so it did not
run. The same ``signoff run`` was run on the clean run's B0 database in a
folder of its own, without ``--record``, while A0's rounds went on. It
passed every check but ``record``, which compares the figures with
``runs/signoff.csv`` and failed only on a setup slack that differs from
the earlier B0 run's::

    fail setup_slack_ns: 0.000641, recorded as 0.029984 (within 0.0203)

Setup is +0.6 ps at SS, on elem_ready into ``elem_data[116]`` of the
element skid registers, and hold +10.3 ps at FF. IR drop is 1.29% on VSS
and 0.88% on VDD, power 132.4 mW, DRC and LVS pass. ``lock`` read N/A in
the clone, which has no locked-limit folder beside it; ``signoff lock`` in
the working checkout passes.

5. Own Checks
-------------

On the partitions, in the run: floorplan of the lane 7 of 7, scan flush
of the lane and of the analog partition 4 of 4 chains each, and the
broken-chain run refused. The analog floorplan check fails on
utilization::

    FAIL  utilization            51.5% (2416 um2 over 4692 um2), target 48.0 +/- 3

Hold repair's cells are 371.5 um2 of the partition's 2,370.5 um2 (3,634
HB4xp67 and 8 buffers), more than the floorplan's allowance for hold
buffers on macro inputs.

On B0, beside the run: flat timing passes (setup +0.6 ps and hold +9.8 ps
at SS, hold +7.1 ps at FF), and the floorplan check passes every item
that does not need A0's database; its comparison with A0 stopped for want
of A0's final database.

6. Tests for Surviving Mutants
------------------------------

The tests changed after fd9df35 (5278a87). The layout is unaffected, but
the sign-off runs of this record ran the earlier bench. The function
checks were run again at 5278a87 (``signoff run --only
design,bench,coverage,mutants``), with these results.

========= ================ ================ =================================
level     all draw caught  control caught   survivors
========= ================ ================ =================================
lane      30 of 30         19 of 20         105 (control)
analog    29 of 30         20 of 20         26
top       30 of 30         16 of 20         96, 100, 102, 108 (control)
========= ================ ================ =================================

The design, bench and coverage checks pass at every level. The 12 bench
runs took 5.7 to 5.8 s together, against 5.5 to 6.3 s before, in three
alternating rounds on the same machine (the limit is 40 s).

Two tests were added:

- Each full-scale estimate now holds one user 28 dB below the others
  (``tests/cases/generate.py``). Its Cholesky pivot then falls to
  2\ :sup:`20` to 2\ :sup:`21`, below the 2\ :sup:`22` where the reciprocal
  square root normalizes by four or more bit pairs. With users of equal
  strength the smallest pivot was 2\ :sup:`28`. The lane's mutant 5 (bit 1
  of ``pair_zeros`` in ``lane_rsqrt.sv``) is now caught. Only 16 estimate
  beats and 384 precoder beats changed.
- The ``skew_tags`` run now queues four subbands of one tag, which all go
  to one lane, and fails if successive precoders at the pins are more than
  2,120 cycles apart. That is the full-load interval of Inversion Lane
  Arithmetic, section 6. The RTL gives exactly 2,120. The lane's mutant 13
  (``y[0]`` stuck at 0 in the sequencer's ``y + 1``) keeps the data right
  but sends precoders 2,192 cycles apart, and is now caught.

The analog unit bench also gained a reset with ``elem_ready`` held low,
which catches mutant 26 in a copy made by hand (``elem_valid high after a
reset with elem_ready low and no request``). That bench is not part of
sign-off or CI. In the top, the partition leaves reset three cycles after
the top's element-port slice has raised ``elem_ready``. A monitor over the
12 bench runs saw no reset release with ``elem_ready`` low, so the
sign-off bench cannot reach the mutant.

The rest were found by monitors in copies of the RTL, run over the 12
bench runs, and no test was written for them:

- Lane 105 (``write_beat != 0`` stuck at 0 in ``busy``). The term is only
  high while a precoder is written, and another busy term was high in
  every one of those 519,001 cycles.
- Top 96 (the counters' low-half flag) shows only once a count passes
  65,535. The counters are read-only and only ``rst_n`` clears them. At
  the sustained rate of four precoders in 2,021 cycles, reaching that
  count takes about 33.1 million cycles, against 40 s for all runs
  together. The counters' unit bench catches the fault in a copy made by
  hand.
- Top 100 (``rst_q`` in the CMAC's read valid) changes no pin with
  ``test_mode`` at 0. It shows only after a one-cycle reset with
  ``test_mode`` at 1, below the 16-cycle minimum. A scratch test of that
  case failed on the mutant (``precoder with tag 15 was not owed``).
- Top 102 and 108 never had their conditions arise: the precoder tag is
  the same over the four samples of its first beat, and the fetch's step
  next to the last estimate read never stalls.

7. ECO Change After the Run
---------------------------

The ECO's delay-cell step now puts the cell of a path from a partition
output on the path's input pin nearest its endpoint that keeps
``ECO_HOLD_SETUP_MARGIN`` (60 ps) of setup, and falls back to the
endpoint as before. On the clean run's A0 round-6 input, the one boundary
endpoint short of 45 ps was ``elem_data[116]``, with these setup slacks
along its hold path::

    u_analog/elem_data[116]   output  setup 651.7  hold 18.0
    _18840_/B                 input   setup 759.9  hold 18.0
    _18841_/C                 input   setup 508.2  hold 18.0
    _18842_/B                 input   setup  57.2  hold 18.0
    elem_data[116]$_DFFE_PP_/D input  setup  40.6  hold 18.0

The step had skipped the D pin (40.6 ps against the 45 ps it asks of an
HB2xp67) and now takes ``_18841_/C``.

It was tried once, as round 7 on the clean run's failing A0 database
(``6_eco_6.odb``, in a folder of its own, 8 threads). Its four delay cells
went on ``_18841_/C``, ``_18869_/C`` and ``_18952_/B``, none on a D pin,
and the reroute ended with 0 markers. Round 8 still failed::

    ECO round 8 on 6_eco_7.odb: setup WNS -4.6 ps; 1 boundary hold endpoints under 45 ps

The setup miss is the same ``elem_data[106]`` path, whose four hold cells
from rounds 2 to 5 stay on its D pin, since the ECO never removes a cell.
The boundary endpoint left is ``skid_data[104]``, at 44.99 ps, whose AO21
input has 660.8 ps of setup. So the change cannot mend a database that
already carries such cells, and whether it closes A0 from round 1 is only
known from a new run.

8. Not Run
----------

The run's own sign-off of A0 and B0, the top's own checks in the run
(floorplan, scan flush, flat timing of A0, hand-off views, B0 comparison)
and the four-state check did not run, because the run stopped at A0's
layout. ``make signoff`` was not run again with the ECO change of
section 7. ``signoff run --release`` was not run and release 1.0 is not
made. An input buffer at ``test_mode`` was not built.

Open-Subband Copy, Clock-Pin Offset and Reserved Beam Bits
==========================================================

Three faults of release 1.1 (5ba1224) change the RTL or the constraints of
a laid-out design. This record gives their causes, the mends at 2061a62
and b847855, the tests that fail before the mends and pass after them, and
the layout run of the changed design that followed on a new machine with
an empty build folder.

1. A Complete Subband Behind a Paused One
-----------------------------------------

The banks swapped only while the estimate writer's beat count was 0
(``writer_idle`` in ``lane_banks.sv``). A subband that stops short without
a tag change stays open (Specification, section 8), so while it sat in the
fill bank the compute bank stayed empty and the complete subbands beside it
waited for the rest of it or for an abort. In the testbench, on the RTL of
release 1.1:

::

    ERROR cycle 4633 (4717139): partial_pause: precoder of subband B not sent within 2400 cycles of A's, while subband C waits at beat 10
    ERROR cycle 42276 (43037713): partial_turnaround: 7 of 64 precoders not sent 39321 cycles after the last estimate beat of the 64th subband, while the 65th waits at beat 10

The banks now swap as soon as the compute bank is read out and the fill
bank holds a complete subband. If a subband is open then, the lane holds
``est_ready`` low until no beat is in flight, swaps, and copies the open
beats to slot 0 of the new fill bank: each beat is read from the old bank
and written three cycles later from the read capture, while neither the
writer nor the sequencer uses either bank. The writer then continues the
subband there. After a copy of n beats, ``est_ready`` rises again n + 5
cycles after the swap (Inversion Lane Arithmetic, section 8). The mend
adds 23 flops and a 128-bit select in front of the write data register.

========================= ======================= =======================
run                       before (5ba1224)        after (b847855)
========================= ======================= =======================
``partial_pause``         B not sent within 2,400 B leaves 2,120 cycles
                          cycles of A             after A
``partial_turnaround``    7 of 64 not sent        all 64, 31,208 cycles
``partial_resume``        (not run)               passes, one copy of 16
                                                  beats in ``bank_swap``
workload turnaround       31,208 cycles           31,208 cycles
lane interval, full load  2,120 cycles            2,120 cycles
========================= ======================= =======================

``bank_swap`` runs all three cases after its own, so the bench keeps the
twelve runs that the sign-off allows; each also runs alone as
``+test=NAME``. The lane's mutant run at 2061a62 left a new survivor, bit 2
of ``copy_read_beat`` inverted in the copy's last-read compare: with a
10-beat copy followed by a long pause, the extra reads and writes that it
makes are overwritten before the source resumes. ``partial_resume``
trickles a third subband in (85% of cycles idle) over the cycles in which
its lane reads out the first, so the swap finds it open while the source
still offers beats. With that mutant made by hand in a copy of the RTL it
fails (``estimates not taken after 2000 cycles``); on the RTL it passes.
The lane's unit bench passes in its three modes, with one copy in each.

2. The Offset Between the Clock Pins
------------------------------------

The func SDC declared ``aclk`` as a divide-by-two generated clock of the
``clk`` pin with no offset between the pins, and the paths between the two
clocks were timed with the clocks' own uncertainty alone. The chip's clock
tree now must keep the offset within 50 ps, early or late (Integration
Notes, section 4), and the func SDC adds it to every path between the two
clocks in both directions: 80 ps of setup and 58 ps of hold uncertainty.
Flat timing reads the worst path of each direction and check, and fails
where that path lacks the inter-clock uncertainty or its slack is below 0.

A trial of A0 on estimated partition views (each partition's global route,
with the analog partition's slew stop turned into a note in a copy of
``views.tcl`` outside the repository) was run to global route in a folder
of its own, to see the size of the repair. With global-route parasitics at
SS and FF:

=============== ======== ===================== ====================================
launch, capture check    worst slack           endpoint
=============== ======== ===================== ====================================
clk, aclk       setup    +88.8 ps              ``s_axi_bresp[1]``
clk, aclk       hold     -48.4 ps, 9 of 46     ``s_axi_awready``, from
                         endpoints below 0     ``u_handoff.discard``
aclk, clk       setup    +53.5 ps              ``response_valid``
aclk, clk       hold     -22.4 ps, 1 of 123    ``u_regs.lambda_data[3]``
=============== ======== ===================== ====================================

At FF the ``aclk`` tap of the west strip reached ``s_axi_awready`` 54 ps
later than the ``clk`` tap reached ``u_handoff.discard``. Ten endpoints
need hold repair of up to 49 ps, with at least 53 ps of setup slack on the
crossings. The closure ECO repairs hold at SS and FF on every path, so
these fall to it.

3. Reserved Beam Bits
---------------------

The beam port slice and both channel stages were 32 bits wide, so bits
[31:22] filled 60 flops into analog inputs that nothing reads. They are now
22 bits wide, and the analog partition's inputs [31:22] are tied to 0. The
pins stay as unread inputs. Every beam request of the testbench now
carries bits [31:22] from a hash of its index, and
``tests/unit/top/reserved_bits.sh`` builds the bench with a probe on the
analog partition's inputs [31:22] and runs ``beam_rewrite``:

::

    ERROR cycle 2657 (2705826): beam_data[31:22] at the analog partition is 11f, expected 0 (beam_data[31:22] at the port 089)
    RESERVED BITS FAIL

on the RTL of release 1.1, and ``RESERVED BITS PASS`` on 2061a62. The probe
reaches inside the design, which the sign-off's bench may not, so it
stays out of the sign-off runs; CI runs the script.

4. Layout of Head
-----------------

The machine was new: its build folder was empty, and none of release 1.1's
databases was at hand. The partitions were laid out from synthesis at
2061a62 with the make targets that ``make signoff`` runs, side by side
(lane 8 threads, analog 7), from 17:53 UTC. The analog partition's RTL and
scripts are those of release 1.1. The times below come from the stage
databases and logs.

============================ ========================= =========================
stage                        lane (8 threads)          analog (7 threads)
============================ ========================= =========================
synthesis to global route    17:56 to 18:31            17:53 to 18:01
detailed route               18:31 to 22:26, passes    18:01 to 20:50, 22
                             to 0 violations (17,383   passes to 0 violations
                             after pass 0, 1,909
                             after pass 1)
ECO                          round 1 editing when the  rounds 1 and 2 edited
                             runs stopped              (29 and 7 hold buffers),
                                                       round 3 clean
final database               not reached               22:27
============================ ========================= =========================

Detailed routing took about twice as long on this machine as in release
1.1: the lane's 3 h 55 min against 1 h 37 min, and the analog
partition's 2 h 49 min in 22 passes against 1 h 27 min in 19. The lane's
pin access alone took 6 min 36 s and its first pass 48 min 30 s, at
about 7.4 cores busy of 8. Release 1.1's stage databases were not at
hand, so whether the analog partition repeats them was judged by its
sign-off figures against the recorded ones. ``signoff run
signoff/analog_weights.toml --release`` on the final database passed 27
checks and failed one, ``record``, on a figure that no row had yet::

    FAIL  record       20 of 21 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_partial_turnaround_cycles
    SIGNOFF FAIL analog_weights (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The new figure comes from the top's bench, through which the analog
partition is tested. Every other figure equals release 1.1's row: setup
+13.1 ps at SS, hold +10.0 ps at FF, 2,368.8 um2 of cells, 96,571 um of
wire and 25.7 mW. Its ECO edited the same 29 and 7 hold buffers as in
release 1.1. The floorplan check passed 7 of 7 (utilization 47.9%) and
the scan flush 4 of 4 chains.

``signoff run signoff/analog_weights.toml --record`` on the same
database then wrote that one figure (31,208 cycles) beside the others,
which it left as they were, and ended::

    SIGNOFF PASS analog_weights: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its mutant check caught 29 of 30 and 20 of 20, with survivor 26 as
before.

5. The Lane's ECO and Both Tops on Routed Lane Views
----------------------------------------------------

The runs went on, on the same machine, from the databases of section 4.
The figures below were read from the logs of these runs while they ran;
the logs and databases were lost with the machine.

``signoff run signoff/analog_weights.toml --release`` at b5451e9 passed 28
checks, ``record`` among them with 22 of 22 figures equal to the recorded
ones (setup +13.1 ps, hold +10.0 ps, 2,368.8 um2 of cells, 25.691 mW, and
the bench's partial turnaround of 31,208 cycles)::

    SIGNOFF PASS analog_weights: 28 passed

The lane's detailed route had ended at 22:26 with 0 violations. Its first
ECO round found 43 slew violations and 12 clock pins over 60 ps at TT
(worst 72.0 ps; release 1.1's lane had none), inserted two repair buffers
and resized four clock drivers. Its detailed route of the edits worked on the whole lane:
the first pass took about 50 min, left 701 violations and held about 20 GB
of memory. After about 1 h 20 min the router stopped on a pin without an
access point, on a net that the edits had not touched::

    [ERROR DRT-1231] Pin u_output.beat_store[3085]$_DFF_P_/SI does not have access point.

``eco.sh`` ran the round again with that net routed anew, as it does for
this error, and that attempt was still routing when the machine was
stopped. The lane has no final database from these runs.

To see the top's repair before the lane ended, both revisions of the top
were laid out with the frozen flow (6 threads each) on partition views
written from the lane's routed database, before its ECO, and from the
analog partition's final one. The lane's routed database has pins over
the slew limit (26 at SS, 18 at TT), on which ``views.tcl`` stops, so its
views were written with a copy of that script, outside the repository, in
which that stop is a note. The top's stages to global route took about 30
min and its detailed route about 65 min. The first ECO round read, with
routed parasitics on these views:

======== ================ ================ ==============================
revision setup WNS        hold WNS         other
======== ================ ================ ==============================
A0       -83.7 ps         -26.7 ps         135 partition-boundary hold
                                           endpoints below 45 ps; 8 slew
                                           violations
B0       -79.7 ps         -38.0 ps         16 partition-boundary hold
                                           endpoints below 30 ps; 15 slew
                                           violations
======== ================ ================ ==============================

B0's worst setup path ran from the LAMBDA register to
``u_lane1/cfg_lambda[13]`` over a long wire with two buffers of 164 and
188 ps. Its round made or resized 125 cells, 44 of them hold delay cells.
The lane's ECO route (20.4 GB) and the two tops' ECO rounds (14.8 and 12.9
GB) did not fit together in the machine's 47 GB, so A0's ECO was stopped
and was to run again after one of the others; B0's ECO was still running
when the machine was stopped. None of these top runs reached a final
database, and their figures are not of a design that ``make signoff``
builds, since the top is laid out there on the lanes' final views.

6. A Third Machine
------------------

On 2026-12-28 the machine was new again, with an empty build folder. The
partitions were laid out again from synthesis at b5451e9, whose RTL,
constraints and scripts at these levels are those of section 4, with the
make targets that ``make signoff`` runs (lane 8 threads, analog 7), from
02:51 UTC. Times come from the stage databases and logs:

============================ ========================= =========================
stage                        lane (8 threads)          analog (7 threads)
============================ ========================= =========================
synthesis to global route    02:51 to 03:24            02:51 to 02:57
detailed route               03:24 to 06:47, passes    02:57 to 05:37, 22
                             to 0 violations (17,383   passes to 0 violations
                             after pass 0, 1,909
                             after pass 1, as in
                             section 4)
ECO                          see below                 rounds 1 and 2 edited,
                                                       round 3 clean
final database               not reached               06:49
============================ ========================= =========================

The analog partition's first ECO round read setup -6.6 ps, hold -53.1 ps
and two clock pins over 60 ps at TT (worst 70.1 ps), and made or resized
38 cells; its second read hold -7.3 ps and made or resized 8; its third
was clean. ``signoff run signoff/analog_weights.toml --release`` on the
final database then passed as on the second machine, with the same
figures::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS analog_weights: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The floorplan check passed 7 of 7 (utilization 47.9%, 2,418 um2 over
5,046 um2) and the scan flush 4 of 4 chains in 3,772 cycles.

The lane's first ECO round read what it read on the second machine (43
slew violations, 12 clock pins over 60 ps at TT, worst 72.0 ps) and made
the same edits (two repair buffers, one of them raised to BUFx4, and
four clock drivers resized: six cells new or resized). Since its route had stopped there on
the pin without an access point of section 5, the round was started with
that pin named in ``ECO_STRANDED_PINS`` from the start, which gives the
router the input of that round's second attempt; later rounds were to run
without it. The first such start named the pin without the escapes of its
instance name, and ``eco.tcl`` stopped at once (``ECO: no instance for
u_output.beat_store[3085]$_DFF_P_/SI``); the second named it as the router
prints it, ``u_output.beat_store\[3085\]$_DFF_P_/SI``. The analog
partition had ended by then, so the round ran at 12 threads, where ``make
signoff`` gives the lane 8; whether the router's result depends on the
thread count was not checked. Its route's first pass left 701
violations and its second 602, as on the second machine, and in the third
pass, after about 1 h 7 min, the router stopped on another pin without an
access point, again on a net that the edits had not touched::

    [ERROR DRT-1231] Pin u_output.beat_store\[625\]$_DFF_P_/SE does not have access point

``eco.sh`` ran the round again at 08:13 with both nets routed anew, and
that attempt was still routing when the runs had to stop. Both stranded
pins are scan pins of output-buffer flops; why the router finds no access
point at pins whose cells and nets the round did not change was not
found.

7. The Lane's ECO on the Third Machine, Second Start
----------------------------------------------------

The machine stayed up until the next session, and its build folder with
it, while the checkout was laid anew. ``flow/flow.mk`` judges stages by
date, and every tracked file then had the new date, so the first start of
the ECO went back to synthesis and was stopped at once, before it wrote
anything. The inputs of every stage at head equal those of b5451e9, from
which the databases were built (between the two commits only the README,
the interface document and this record differ), so the tracked files were
dated back before the build's files, after which make took up at the ECO.

The lane's first ECO round then ran at 12 threads from 14:17 UTC, with
both stranded pins of section 6 named in ``ECO_STRANDED_PINS``::

    ECO_STRANDED_PINS='u_output.beat_store\[3085\]$_DFF_P_/SI u_output.beat_store\[625\]$_DFF_P_/SE'

It read and edited as before (six cells) and removed the wires of 12 nets
besides those that the resizer had changed. This time no pin was found
without an access point. The router's passes left 712, 603, 604, 18, 2,
2 and 0 violations, in 1 h 33 min, and the round took 6,282 s in all. The
flow's figures on the edited database (6_eco_1) were setup WNS +2.9 ps,
hold WNS +10.7 ps and utilization 54.9% less macros.

The second round judged the edited database on its own extraction and
found nothing to fix (135 s), so it became 6_eco.odb. The final stage
wrote 6_final.odb, its netlist, extraction and GDS by 16:08; its flow
figures on the final extraction were setup WNS +6.0 ps and hold WNS
+3.4 ps. The floorplan check passed 7 of 7 (utilization 54.9%, 8,214 um2
over 14,953 um2; SLVT 7.6% of 53,478 cells) and the scan flush 4 of 4
chains (9,284 flops, 9,796 cycles). Both named nets were routed anew from
the start, so whether a later round or another thread count would strand
a third pin is not known; the cause of the stranded pins was not found.
``signoff run signoff/inversion_lane.toml -j 3 --record`` and the
partition views for the top started on the final database at 16:08.

8. What Was Not Run
-------------------

The partition views for the top were written by 16:17. The lane's
sign-off had not ended when this record was written: at 16:43 its first
20 checks had passed and none had failed (among them slack, 36 of 36;
electrical, 13 of 13; bench, 15 of 15; power and ir), and the rest were
still running, so the lane has no verdict at head. Both revisions of the
top were started on the new views at 16:17 (``finish``, 6 threads each). Both revisions of the top were not laid out on the third
machine, so head has no sign-off at the lane or the top, no flat timing,
no hand-off views and no input check. The crossing check of flat timing
(section 2) has therefore not run on a routed design, and has not yet
been seen to fail on a bad input. The tops' paths between the clocks are
known only from the trial of section 2, before the ECO; their figures in
the trials of section 5 were not read.

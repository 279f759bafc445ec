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

5. What Was Not Run
-------------------

The lane's detailed route ended at 22:26 with 0 violations. Its ECO's
first round found 43 slew violations and 12 clock pins over 60 ps at TT
(worst 72.0 ps; release 1.1's lane had none), made its edits and was
routing them when the runs had to stop. So head's lane, its views and
both revisions of the top were not laid out, and head has no sign-off at
the lane or the top, no flat timing, no hand-off views and no input
check. The crossing check of flat
timing (section 2) has therefore not run on a design, and has not yet
been seen to fail on a bad input. The tops' paths between the clocks are
known only from the trial of section 2, before the ECO.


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

8. The Lane's Sign-Off at Head
------------------------------

The sign-off started at 16:08 was stopped at the end of that session, with
20 checks passed and none failed, before its verdict. The machine and the
build folder stayed, and the checkout was not laid anew, so in the next
session it ran again from the start on the same final database::

    signoff run signoff/inversion_lane.toml -j 3 --record

It ran from 17:08 to 17:51 UTC and gave::

    SIGNOFF PASS inversion_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================  ====================================================
Check                     Result at head
========================  ====================================================
slack                     36 of 36; setup +3.4 ps at SS (``est_data[5]`` to
                          ``u_banks.write_data[5]``), hold +3.4 ps at FF
clocks                    10 of 10; slew 55.6 ps at TT (limit 60 ps)
electrical                13 of 13; worst slew 277.2 ps at SS (limit 320 ps)
ir                        VDD 0.46%, VSS 0.37% (limit 1%)
power                     24.87 mW (workload, TT)
mutants                   30 of 30 caught; control 19 of 20
coverage                  lines 98.6%, branches 97.7%
bench                     15 of 15; turnaround 31,208 cycles, lane interval
                          2,120, partial turnaround 31,208
routing, drc, lvs         pass; 0 router violations, 0 opens, 0 shorts
========================  ====================================================

``--record`` wrote the 20 figures of this database into
``runs/signoff.csv`` in place of release 1.1's lane figures (setup +15.0 ps,
hold +1.1 ps, 24.7 mW, die 18,341.6 um2) and added
``bench_partial_turnaround_cycles``. The die grows to 18,428 um2 and the
synthesized cells from 44,627 to 44,838 with the copy of section 1. The
setup slack of the sign-off (+3.4 ps) is less than the flow's figure on
the same database (+6.0 ps). The sign-off's worst path starts at the
input ``est_data[5]``; the difference between the two figures was not
traced.

9. Both Tops at Head
--------------------

Both revisions' frozen flows had reached global route on the new partition
views by 16:39, with 0 overflow and flow figures of setup +0.4 ps and hold
+15.0 ps (A0), +0.2 ps and +10.3 ps (B0). Their detailed routes were
stopped at the end of that session. In the next session make took them up
at detailed route (6 threads each) at 17:06 UTC: A0 routed to 0
violations in 43 minutes, B0 in 38.

A0's ECO:

- Round 1 read setup WNS -63.3 ps, hold WNS -24.6 ps, 166 boundary hold
  endpoints under 45 ps and 6 slew violations, and made 373 cells new or
  resized (2,668 s).
- Round 2 read setup WNS -24.2 ps, on the register read path from
  ``u_regs.memory_addr[3]`` to ``u_regs.register_value_q[5]``, whose
  launch clock arrives 96 ps after its capture clock; 31 cells (2,564 s).
- Round 3 was clean (170 s). Final database at 19:22: flow figures setup
  +6.2 ps, hold +10.1 ps.

B0's ECO:

- Round 1 read setup WNS -31.3 ps (``lambda[10]`` to
  ``u_lane3/cfg_lambda[10]``), hold WNS -27.7 ps, 4 boundary hold endpoints
  under 30 ps and 25 slew violations, and made 109 cells new or resized.
  Its route stopped on DRT-1231 at ``u_regs.lane_drops_q[61]`` SI, a scan
  pin on a net that the round had not touched, and ``eco.sh`` ran the round
  again with that net routed anew from the start; 4,334 s for both tries.
- Round 2 read setup WNS -30.2 ps, again on the LAMBDA register into
  ``u_lane3``: ``lambda[12]`` stands at (62.5, 123.1) um, just above the
  analog partition, and its wire runs up the spine to the central channel
  at y = 360 um, west to an inverter at x = 66 um, and back east to the
  lane's pin. Round 1's setup repair had ended at +30.1 ps on its own
  estimate, which gives the nets of new buffers no wire. 26 cells
  (2,447 s).
- Rounds 3 and 4 each found one boundary hold endpoint under 30 ps and
  made 19 and 3 cells new or resized (2,128 s and 2,387 s).

A0's late change started on its final database at 19:24 (``bash
eco/input_buffers.sh A0``, 6 threads). The frozen top had four inputs over
their limit with 300 ps at the port, one more than in release 1.1::

    _13122_/A                             320.00  517.85 -197.85 (VIOLATED)
    input163/A                            320.00  328.91   -8.91 (VIOLATED)
    hold3903/A                            320.00  328.65   -8.65 (VIOLATED)
    hold4764/A                            320.00  323.02   -3.02 (VIOLATED)

These are ``test_mode``, ``pc_ready``, ``scan_in[20]`` and ``scan_in[22]``.
The change put a BUFx6f at ``pc_ready``, a BUFx2 at each of the two scan
inputs, and a BUFx6f at ``test_mode`` with a BUFx6f repeater 107.8 um up
its wire: five buffers at four ports, nine nets routed again, judged clean,
2,845 s. Flow figures on its final database: setup +6.1 ps, hold +10.2 ps.

The own checks of ``make signoff`` then ran on it, beside its sign-off:

============================== ===============================================
Check                          Result
============================== ===============================================
input slew, frozen top         fails, 4 ports (``test_mode`` 516.0 ps)
input slew, late change        INPUT SLEW PASS, closest ``scan_in[23]``
                               307.4 ps against 320 ps
floorplan                      12 of 12 (widest plain channel 11.86 um,
                               north strip 34.29 um, at least 32.12)
scan flush                     24 of 24 chains, 43,228 flops
flat timing                    pass: setup +6.40 ps and hold +17.43 ps at SS,
                               hold +3.44 ps at FF (inside a lane)
hand-off views                 ``make handoff-eco-A0`` written and read back
============================== ===============================================

The paths between the clocks, with the 50 ps pin offset, read in flat
timing:

====== ====== ======= ===== ========== ==================================
Corner Launch Capture Check Slack (ps) Endpoint
====== ====== ======= ===== ========== ==================================
SS     clk    aclk    setup +95.73     ``s_axi_arready``
SS     aclk   clk     setup +106.75    ``response_valid``
FF     clk    aclk    hold  +16.19     ``s_axi_wready``
FF     aclk   clk     hold  +24.27     ``mem_wdata[17]``
====== ====== ======= ===== ========== ==================================

The crossing check was then run on the same databases with the func SDC of
release 1.1, which has no offset (``FUNC_SDC`` set to it, ``SESSIONS`` set
to ``ff:func``). It failed as it should::

    FLAT FAIL: setup path from clk to aclk has no inter-clock uncertainty
    FLAT FAIL: hold path from clk to aclk has no inter-clock uncertainty
    FLAT FAIL: setup path from aclk to clk has no inter-clock uncertainty
    FLAT FAIL: hold path from aclk to clk has no inter-clock uncertainty
    FLAT TIMING FAIL

``signoff run signoff/eco/bfw_top.toml -D revision=A0 -j 7 --record`` ran
from 20:12 to 21:21 and failed one check::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 1.3222e+05 (at most 1.3178e+05)
    SIGNOFF FAIL bfw_top_eco_A0 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, record

Every other check passed: setup +6.4 ps at SS, hold +10.2 ps at FF, IR
drop 1.28% (VDD; VSS 1.02%), 132.6 mW, clock slew 38.4 ps at TT, 0 router
and DRC violations, mutants 30 of 30 and control 16 of 20.

The die is 205.848 x 642.330 um, 2.16 um taller than the outline frozen at
RTL freeze (205.848 x 640.170 um). The top floorplan builds the die from
the partitions' abstracts and the strips (``flow/top/floorplan.py``), and
the lane, whose floorplan takes its height from its cell area, grew from
229.50 to 230.58 um with the open-subband copy. Two rows of lanes add
2.16 um, and the outline follows. The miss stands in ``signoff/pending``.
Keeping the outline needs either the lane at its earlier height (a new lane
layout, whose utilization would read about 55.2% instead of 54.9%) or 2.16
um less in one of the top's strips or channels; the north strip cannot
give it, since its margin above the B0 share is what leaves B0 rows above
the upper lanes. Neither was tried in this session. B0's outline, 5% lower
than A0's, is 125,611 um2 and within the goal.

B0's frozen flow wrote its final database at 20:57 (flow figures setup
+30.5 ps, hold +10.1 ps). Its frozen top had six inputs over their limit
(``test_mode`` 383.0 ps, ``scan_in[20]`` 362.4 ps, ``aresetn``, ``rst_n``,
``pc_ready`` and ``scan_in[22]``), and its late change, started at 20:59,
placed seven buffers at the six ports and routed 13 nets again.

B0's late change was judged clean at 21:42 (2,586 s). Its input check
passed with 300 ps at every data input (closest the delay cell behind
``scan_in[23]``, 307.1 ps against 320 ps), the same check refused the
frozen B0 as it should, and the floorplan check against A0's late change
passed. ``signoff run signoff/eco/bfw_top.toml -D revision=B0 ... -j 12
--record`` started at 21:42 and had passed 10 checks, none failed, when the
machine stopped at about 21:55 with every run on it.

10. A Fourth Machine
--------------------

On 2026-12-28 at 22:00 UTC the machine was new again, with an empty build
folder, so none of the databases of sections 4 to 9 was at hand. The
partitions were laid out again from synthesis at head with the make
targets that ``make signoff`` runs (lane 8 threads, analog 7), from 22:01.
The lane's run named both stranded pins of section 6 in
``ECO_STRANDED_PINS`` from the start, as in section 7. The lane reached
global route at 22:19 with the flow figures of sections 4 and 6 (setup
+6.3 ps, hold +15.0 ps, 0 overflow), and the analog partition at 22:04.

11. The Frozen Outline Kept
---------------------------

The top's outline is built from the partitions and the strips
(``flow/top/floorplan.py``). The channel between the analog partition and
the lower lanes is now 9.84 um, against 12 um for the other channels, so
that two rows of 230.58 um lanes fit the A0 outline of 205.848 x 640.170
um again (131,777.7 um2, within the 131,778 um2 of the goal); B0 stays 5%
lower. The plain channels are at most 12 um wide (Specification), so the
narrower one keeps that rule. The lanes' estimate and precoder pins face
the spine, not this channel.

Trials of both revisions ran to global route in a folder of their own
(``VARIANT=trial``), on partition views written from each partition's
global route of section 10, with the analog partition's stop on slew
(two scan-in buffers at 337.9 and 349.3 ps with 300 ps at its inputs)
made a note in a copy of ``views.tcl`` outside the repository:

=================================== ========================= =========================
figure (flow, at global route)      A0 trial                  B0 trial
=================================== ========================= =========================
die                                 205.848 x 640.170 um      205.848 x 608.161 um
core area                           129,955.0 um2             123,410.5 um2
setup WNS / hold WNS                +0.2 ps / +7.3 ps         -0.9 ps / -80.3 ps
overflow                            0 (4.41% of M2 to M7)     0 (5.14%)
floorplan check                     12 of 12 (widest plain    13 of 13 against the A0
                                    channel 11.86 um, north   trial (2.28 um of north
                                    strip 34.29 um, at least  strip left in B0)
                                    32.01)
=================================== ========================= =========================

B0's hold figure is one path, from the ``elem_ready`` port to
``u_beam_path.elem_ready_last``: the port's budget counts from the
register nearest the mean clock arrival, and this flop's leaf of the
south tap arrives about 70 ps later (at FF, 497.2 ps against 567.1 ps), so
the path reads -64.3 ps at FF and -82.9 ps at SS with +305.5 ps
of setup slack at SS; the global-route stage's hold repair resized two cells
and left it. A control trial of B0 with the 12 um channel
(``flow/top/floorplan.py`` of 4a4f5ba, same views, ``VARIANT=control``)
read setup +0.1 ps and hold -85.9 ps at the same endpoint, so the
narrower channel does not cause it. B0's frozen flow on the final views
of section 9 read +10.3 ps of hold at global route.

The views of these trials are estimates, so their figures judge only the
outline and congestion; the frozen flow on the final partition views
gave +0.4 ps and +15.0 ps at global route in A0 with the 12 um channel
(section 9).

12. Every Level With the Narrower Channel
-----------------------------------------

On the fourth machine the partitions' flows of section 10 ran on to their
final databases, with the same figures as on the third machine at every
stage that both reached:

============================ ========================= =========================
stage                        lane (8 threads)          analog (7 threads)
============================ ========================= =========================
synthesis to global route    22:01 to 22:19            22:01 to 22:04
detailed route               to 23:41, 0 violations    to 23:09, 0 violations
                             (1,909 after pass 1,
                             1,265, 32, 0)
ECO                          round 1 as in section 7   rounds 1 and 2 edited
                             (43 slew violations, 12   (setup -6.6 ps, hold
                             clock pins over 60 ps,    -53.1 ps; then hold
                             worst 72.0 ps; route      -7.3 ps), round 3
                             passes 712, 603, 604,     clean, as in section 6
                             18, ..., 0), round 2
                             clean
final database               00:47 (flow +6.0 ps /     23:43
                             +3.4 ps)
============================ ========================= =========================

Detailed routing took about a third of the third machine's time (lane
1 h 22 min against 3 h 23 min). The analog partition's ``signoff run
--release`` passed (28 checks, record 22 of 22, 876 s), and so did its
floorplan check and scan flush, with the broken chain refused.

``make signoff`` then ran at 0bcba90 with ``SIGNOFF_BAR=--record`` from
00:48; it took the partitions' databases as they were. The lane's sign-off
passed 27 checks and the analog partition's 27, and neither changed a
figure in ``signoff.csv``, so both partitions repeat the recorded ones.
The floorplan checks and scan flushes of both partitions and the
four-state check passed. Both tops were laid out with the 9.84 um analog
channel on the final partition views (6 threads each):

============================ ========================= =========================
stage                        A0                        B0
============================ ========================= =========================
global route                 01:08, 0 overflow, flow   01:06, 0 overflow, flow
                             +0.2 ps / +15.0 ps        +1.0 ps / +15.0 ps
detailed route               to 01:28, 0 violations    to 01:25, 0 violations
ECO round 1                  setup -25.3 ps, hold      setup -43.6 ps, hold
                             -5.5 ps, 199 boundary     -19.7 ps, 13 boundary
                             hold endpoints under 45   hold endpoints under 30
                             ps, 5 slew violations;    ps, 32 slew violations;
                             edited (1,343 s)          edited (1,128 s)
ECO round 2                  setup -3.4 ps, 1          clean (90 s)
                             boundary endpoint, 1
                             slew violation; edited
                             (1,040 s)
ECO round 3                  clean (74 s)
final database               02:10, flow +30.0 ps /    01:47, flow +11.6 ps /
                             +10.1 ps                  +10.9 ps
============================ ========================= =========================

The late change then stopped in both revisions at detailed placement::

    [INFO DPL-0035]  eco_input_0_1
    [ERROR DPL-0036] Detailed placement failed.

Both frozen tops had ``pc_ready`` over its limit (337.7 ps in A0, 365.8
ps in B0 at its port buffer ``input163``), and with the BUFx6f at the
pin its loads still read 109.1 ps against the 100 ps target, so the
change added a repeater on the line from the pin, at (205.5, 332.6) um on
the east edge beside ``u_lane3``, to ``input163`` at (117.5, 356.4) um in
the spine. The line's midpoint lies inside ``u_lane3``, which has no
rows, and only filler near the new cells gives way, so no site was free.
The late change now moves such a point to the nearest side of the
partition, 3 um outside it (616c603); there it moved 13.86 um (A0) and
13.46 um (B0), into the spine. Both late changes were started again at
03:28 with their sign-off runs and own checks after them.

13. The Late Changes and Sign-Off With the Narrower Channel
-----------------------------------------------------------

The late changes started at 03:28 on the frozen tops of section 12:

======== =================================================================
Revision Late change
======== =================================================================
A0       ``pc_ready`` (337.7 ps), ``scan_in[20]`` (340.6 ps),
         ``scan_in[22]`` (324.5 ps) and ``test_mode`` (460.4 ps) over
         their limit; BUFx6f at ``pc_ready`` with a BUFx6f repeater moved
         13.86 um out of ``u_lane3``, BUFx3 at ``scan_in[20]``, BUFx2 at
         ``scan_in[22]``, BUFx6f at ``test_mode`` with a BUFx6f repeater:
         6 buffers at 4 ports, 10 nets routed again, judged clean
         (1,384 s)
B0       ``pc_ready`` (365.8 ps), ``scan_in[20]`` (326.0 ps) and
         ``test_mode`` (431.4 ps) over their limit; BUFx6f at ``pc_ready``
         with a BUFx6f repeater moved 13.46 um out of ``u_lane3``, BUFx2 at
         ``scan_in[20]``, BUFx3 at ``test_mode`` with a BUFx3 repeater: 5
         buffers at 3 ports, 8 nets routed again, judged clean (1,278 s)
======== =================================================================

``signoff run signoff/eco/bfw_top.toml -j 7 --record`` then ran on each:

- A0 passed 30 checks and failed ``goals`` on the pending row alone::

      fail pending/die_area_um2: nothing fails under the pending row bfw_top_eco_A0:goals:die_area_um2: remove the row

  The die is 205.848 x 640.170 um (131,777.7 um2), within the goal, so
  the row was removed, and the same run again (``-j 10 --record``, 04:32
  to 05:05) ended::

      SIGNOFF PASS bfw_top_eco_A0: 31 passed; not applicable: antenna, rebuilt, record

  Setup +19.4 ps at SS, hold +10.1 ps at FF, IR drop 1.29% (VDD; VSS
  1.08%), 132.55 mW, clock slew 35.9 ps at TT, mutants 30 of 30 and
  control 16 of 20; both runs wrote the same figures.
- B0 passed 30 checks and failed ``ir``::

      fail drop/VSS: 2.2414 % (at most 2), 15.7 mV at clkload72 (68.499, 355.86)

  VDD read 1.29%. Setup +12.8 ps at SS, hold +11.0 ps at FF, 132.39 mW,
  die 125,189 um2.

Both drops peak on the first row above ``u_lane2`` (y = 355.86 um; A0's
VSS peak of 1.08% is at (50.949, 355.86)). That row's VSS rail, at the
partition's top edge plus the placement halo, meets no M5 strap along
``u_lane2``'s width: the straps of the top grid end at the next VSS rail
(356.40 um), and between x = 16.9 and 96.8 um only M7, M8 and M9
straps cross the rail (``odb`` query of both databases), while
``flow/top/pdn.tcl`` connects M2 to M5 alone. The rail is fed along M1 and M2
from the central channel and the west strip, up to 52 um away. The grid
halo of ``flow/top/pdn.tcl`` was meant to give that row a strap (its
comment names a 2.80% VSS drop in A0 on the same row); on these
databases it does not. The grid was not changed in this
session, since a new grid means laying both tops out again.

The own checks of ``make signoff`` ran on both late changes:

============================== ========================= =========================
Check                          A0                        B0
============================== ========================= =========================
input slew, frozen top         fails, 4 ports            fails, 3 ports
input slew, late change        pass, closest             pass, closest
                               ``scan_in[23]`` 307.5 ps  ``scan_in[22]`` 316.9 ps
floorplan                      12 of 12                  13 of 13 against A0
scan flush                     24 of 24                  24 of 24
flat timing                    pass: +19.40 / +17.43 ps  pass: +12.75 / +17.43 ps
                               at SS, +3.44 ps hold at   at SS, +3.44 ps hold at
                               FF                        FF
hand-off views                 written and read back     written and read back
============================== ========================= =========================

``scripts/check_b0_gds.py`` then compared B0's views with A0's: 22 of 22
pass. The paths between the clocks with the 50 ps pin offset, in flat
timing:

====== ====== ======= ===== ========= =========
Corner Launch Capture Check A0 (ps)   B0 (ps)
====== ====== ======= ===== ========= =========
SS     clk    aclk    setup +124.73   +44.80
SS     aclk   clk     setup +30.90    +40.74
FF     clk    aclk    hold  +12.32    +11.91
FF     aclk   clk     hold  +15.58    +15.52
====== ====== ======= ===== ========= =========

14. The First Rail Above the Lower Lanes
----------------------------------------

The missing strap of section 13 has two causes in ``pdngen``, both seen
by ``odb`` queries of the A0 grid (``3_pdn.odb``, before placement):

- ``-halo`` is read in the partition's own frame. The lower lanes
  (``u_lane2``, ``u_lane3``) are mirrored (MX), so their halo below
  (0.675 um, set from the rows below) stood above them and covered the
  first rail above (y = 355.86 um), and their 0.405 um stood below. With
  the two values swapped for a mirrored partition, 3 of the 15 VSS straps
  over each lower lane reached that rail.
- Next to a mirrored lane's M5 signal pins, ``pdngen`` still stopped the
  other 12 one rail short (at 356.40 um), whatever the halo: with 0.270
  and 0.105 um above, 3 of 15 again. The straps that reached the rail
  were those more than 1.1 um from the nearest pin. In front of the
  unmirrored upper lanes, with the same pins at the same distance, all
  15 reach their first rail.

The grid is mended at bcae76b: ``flow/top/pdn.tcl`` swaps the halo of a
mirrored partition, and ``flow/top/first_rails.tcl`` draws each M5 strap
that ends short of the first rail of its net beside a partition on to that
rail, with a copy of the via stack at its end: the same shapes as in
front of the upper lanes. It then stops the flow if a first rail still
misses a strap of its net. In both revisions it drew 24 pieces and logged
15 of 15 straps on every lane's first rails, 21 of 21 below and 22 of 22
above ``u_analog``. Read alone, the check fails on the grid of the
former ``pdn.tcl`` (0 of 15 above ``u_lane2`` and ``u_lane3``) and on the
grid with the swapped halo only (3 of 15). The ``3_pdn.odb`` of both
revisions is the same to the checksum when it is built again.

Both tops were laid out again from the grid with ``make -f flow/flow.mk
LEVEL=bfw_top LEVEL_MK=flow/top/top.mk REVISION=A0|B0 THREADS=6 finish``
(on 29 December, times in UTC), on the partitions and views of section
12:

============================ ========================= =========================
stage                        A0                        B0
============================ ========================= =========================
grid                         14:58 to 15:01            14:58 to 15:00
global route                 15:11, 0 overflow, flow   15:08, 0 overflow, flow
                             +0.2 ps / +15.0 ps        +0.4 ps / +15.0 ps
detailed route               to 15:36, 0 violations    to 15:33, 0 violations
ECO round 1                  setup -34.6 ps, hold      setup -38.9 ps, hold
                             -6.6 ps, 199 boundary     -12.2 ps, 14 boundary
                             hold endpoints under 45   hold endpoints under 30
                             ps, 8 slew violations;    ps, 28 slew violations;
                             edited                    edited
ECO round 2                  2 boundary endpoints, 1   1 boundary endpoint;
                             slew violation; edited    edited
ECO round 3                  clean                     clean
final database               16:22, flow +30.4 ps /    16:16, flow +31.4 ps /
                             +10.3 ps                  +10.4 ps
============================ ========================= =========================

The late changes then made the same buffers as in section 13 (A0: 6
buffers at 4 ports, 10 nets routed again, 1,471 s; B0: 5 at 3 ports, 8
nets, 1,386 s). The steps that ``make signoff`` runs after a late change
(``revision`` in ``scripts/signoff.sh``) then ran for each revision by
hand, with ``--record``: ``signoff run signoff/eco/bfw_top.toml -j 7``
(B0 with ``-D revision=B0 -D results=build/bfw_top_eco/B0 -D
frozen=build/bfw_top/B0``) and the own checks.

- A0::

      SIGNOFF PASS bfw_top_eco_A0: 31 passed; not applicable: antenna, rebuilt, record

  Setup +28.4 ps at SS, hold +10.5 ps at FF, IR drop 1.28% (VDD; VSS
  1.02%), 132.55 mW, clock slew 35.9 ps at TT, die 131,777.7 um2 (2,155 s).
- B0::

      SIGNOFF PASS bfw_top_eco_B0: 31 passed; not applicable: antenna, rebuilt, record

  Setup +31.1 ps at SS, hold +10.6 ps at FF, IR drop 1.29% (VDD; VSS
  1.02%), 132.39 mW, clock slew 35.6 ps at TT, die 125,188.7 um2
  (2,019 s).

The worst static drop of the first row above the lower lanes
(``scripts/rail_drop.py`` on sign-off's VSS map) fell from 2.24% to
0.27% in B0 and from 1.08% to 0.22% in A0. Both revisions' VSS peak is
now 1.02% at y = 68.04 um, beside the analog partition.

============================== ========================= =========================
Check                          A0                        B0
============================== ========================= =========================
input slew, frozen top         fails, 4 ports            fails, 3 ports
input slew, late change        pass, closest             pass, closest
                               ``scan_in[23]`` 307.5 ps  ``scan_in[22]`` 318.0 ps
floorplan                      12 of 12                  13 of 13 against A0
scan flush                     24 of 24                  24 of 24
flat timing                    pass: +28.41 / +17.43 ps  pass: +32.43 / +17.43 ps
                               at SS, +3.44 ps hold at   at SS, +3.44 ps hold at
                               FF                        FF
hand-off views                 written and read back     written and read back
============================== ========================= =========================

The paths between the clocks with the 50 ps pin offset, in flat timing:

====== ====== ======= ===== ========= =========
Corner Launch Capture Check A0 (ps)   B0 (ps)
====== ====== ======= ===== ========= =========
SS     clk    aclk    setup +114.53   +46.92
SS     aclk   clk     setup +133.55   +54.09
FF     clk    aclk    hold  +14.39    +11.22
FF     aclk   clk     hold  +11.57    +15.25
====== ====== ======= ===== ========= =========

``scripts/check_b0_gds.py`` compared B0's new views with A0's: 22 of 22
pass. The port table and the north pin table of the integration notes,
generated again from these views (``scripts/port_table.tcl``,
``scripts/north_pins.py``), equal the ones there. A continuous integration
run on a clean clone of bcae76b with an empty home folder passed 14 of 14
in 1,223 s.

15. Make Signoff on the Built Databases
---------------------------------------

``SIGNOFF_BAR=--release make signoff`` then ran at 95c85ce from 17:47,
on the build folder of sections 12 and 14. Every layout stage was up to
date, so it ran the late changes again and every sign-off run and own
check with ``--release``:

- The lane (2,350 s) and the analog partition (1,052 s): SIGNOFF PASS,
  every figure equal to the recorded ones; their floorplan checks and
  scan flushes pass, and the broken chain is refused. Four-state passes.
- The late changes made the same cells (A0 1,683 s, B0 1,633 s).
- Both late changes' runs failed two checks, with the other 30 passed and
  every other figure equal to the recorded ones::

      fail analog_weights: no run of its own has judged this GDS; see 'signoff help levels'
      fail power_mw: 106.86, recorded as 132.55 (within 2.65)

  (A0; B0 named ``inversion_lane`` and read 32.909 mW). With the layout
  stages up to date the late changes ended at 18:15, before the
  partitions' runs: the lane's ended at 18:26, and the analog partition's
  started then. A run empties its folder when it starts, so each top read
  a partition without a judged run, and its power left that partition
  out. ``scripts/signoff.sh`` assumed that the partitions' runs end long
  before a late change does, which holds only from an empty build; it now
  makes each late change's sign-off wait for the partitions' runs.
- The own checks of both revisions passed as in section 14.

The sign-off runs of both late changes were then run again by hand with
``--release`` once the partitions' runs had ended:

- A0 (18:57 to 19:41)::

      SIGNOFF PASS bfw_top_eco_A0: 32 passed; not applicable: antenna, rebuilt

  ``record`` passed 23 of 23: every figure equal to the recorded ones.
- B0 (from 18:57) was ended by the machine's out-of-memory killer at
  19:06, during ``crossings``, with the A0 run, the own checks of ``make
  signoff`` and a continuous integration run beside it; 14 checks had
  passed. It was not run again before the session ended. B0's sign-off
  is the ``--record`` run of section 14; in the run of this section its
  figures but power equal the recorded ones.

``make signoff`` itself then stopped at its end with a shell error
(``unexpected EOF``), since ``scripts/signoff.sh`` was edited while bash
was still reading it; every chain had ended and passed as listed above.
Its last step, ``scripts/check_b0_gds.py`` on the views that its own
checks wrote again, was run by hand: 22 of 22 pass.

16. What Was Not Run
--------------------

``make signoff`` did not run uninterrupted from an empty build: the
partitions come from section 12, and the tops were laid out stage by
stage with the commands that ``make signoff`` runs (section 14); on the
built databases it ran with the race of section 15, and B0's sign-off run
with ``--release`` after it did not finish. The crossing check
with release 1.1's SDC was run on the third machine's A0 only. Why
``pdngen`` keeps the straps further from a mirrored lane's pins than from
an unmirrored one's was not traced into its source; ``first_rails.tcl``
mends the result and checks it.

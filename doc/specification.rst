==============================================
Beamforming Weight Generator Specification
==============================================

1 Design
========

The beamforming weight generator computes the weights of a hybrid
beamformer for a 28 GHz massive-MIMO radio unit. It serves four panels of
256 elements and up to eight users per slot, and runs at 983.04 MHz in
ASAP7. Two independent datapaths share one AXI4-Lite register port.

The analog path turns a 32-bit beam request into 64 element words. It reads
a 384-bit phase vector from the codebook, adds per-element phase and gain
calibration, and sends 16 element words of 10 bits per cycle, so one request
takes four output beats.

The digital path turns channel estimates into zero-forcing precoders. Each
of four identical inversion lanes takes the estimate H of one subband
(8 users by 16 RF chains), forms the Gram matrix G = HHᴴ + λI, factors it by
Cholesky, inverts the factor, forms G⁻¹ and multiplies out the 16x8 precoder
W = HᴴG⁻¹. The top distributes estimates to the lanes and merges their
precoders into one output stream.

1.1 Hierarchy
-------------

The design has three levels, listed below. Module and instance names are
fixed because the sign-off limits refer to them.

================= ================== ======================= ========================== ===============
Level             Module             Instances               Estimated size             SRAMs
================= ================== ======================= ========================== ===============
Top               ``bfw_top``        one                     11,000 cells of own logic  none
Inversion lane    ``inversion_lane`` ``u_lane0`` to          23,000 cells each          2 per lane
                                     ``u_lane3``
Analog partition  ``analog_weights`` ``u_analog``            19,000 cells               4
================= ================== ======================= ========================== ===============

The block holds about 122,000 cells and 12 SRAMs as placed. The lane is
hardened once and placed four times, the analog partition once, and the top
twice, in the A0 and B0 outlines. Each lane has one complex
multiply-accumulate unit (the accepted range is one or two). One unit meets
the turnaround with margin (section 9), so the schedule is written for one
and the count is not a parameter of the RTL.

1.2 Memories
------------

The SRAMs are kit macros behind the wrappers ``sram_256x128`` and
``sram_64x256``, which are the only RTL that names a macro. Their use is as
follows.

=============================== ===================== ===== ================
Use                             Macro                 Count Size (µm)
=============================== ===================== ===== ================
Estimate banks, two per lane    ``fakeram_256x128``   8     16.72 x 84.0
Codebook, 256 entries x 384 bit ``fakeram_256x128``   3     16.72 x 84.0
Calibration, 64 rows x 256 bit  ``fakeram7_64x256``   1     33.25 x 46.8
=============================== ===================== ===== ================

Both macros have a typical Liberty view only. Sign-off derates them by 10%,
which puts read data about 240 ps after the clock edge. Read data is
captured in a register next to the macro with no logic in front of it, and
each macro input is driven straight from a register. Timing and power
figures that rest on these views are estimates. The macros have no write
mask, so a write always replaces a whole row.

1.3 Data Flow
-------------

Estimates enter on the west edge, cross the die along a central spine and
fan out to the four lanes. The lanes return precoders along the same spine
to a merge at the east end, and the merged stream leaves on the east edge.
Beam requests enter on the north edge, run down a central channel to the
analog partition in the south, and element words leave on the south edge.
The AXI4-Lite port enters on the west edge in the ``aclk`` domain. Register
accesses are handed into the ``clk`` domain, where the registers, the
counters and the memory port of the analog partition reside.

2 Clocks and Modes
==================

The block has two functional clocks from one source.

========= ========== =========== ============ ===================================
Clock     Port       Frequency   Period       Relation
========= ========== =========== ============ ===================================
``clk``   ``clk``    983.04 MHz  1,017.25 ps  eight times the 122.88 MHz sample
                                              rate
``aclk``  ``aclk``   491.52 MHz  2,034.5 ps   ``clk`` divided by two, rising
                                              edge on every second ``clk``
                                              rising edge
========= ========== =========== ============ ===================================

The two clocks are synchronous and are timed together. The SDC names each
clock after its port and declares ``aclk`` as a divide-by-two generated clock
of ``clk`` on the ``aclk`` port. No clock group and no false path separates
them. Only the top has ``aclk``, and the partitions have ``clk`` alone. The
top's clock tree is balanced to the insertion delay inside the partitions,
which their timing views state, and the SRAM clock pins join the register
tree.

Two modes are signed off. Their settings are given in the following table.

========= ============ ============= ================================================
Mode      ``scan_en``  ``test_mode`` Clocks
========= ============ ============= ================================================
func      0            0             ``clk`` and ``aclk`` as above
shift     1            1             both clock ports driven at 100 MHz (10 ns) by
                                     the tester, every clock gate open
========= ============ ============= ================================================

In shift the tester holds ``rst_n`` and ``aresetn`` high.

3 Resets
========

3.1 Reset Path
--------------

Each clock has its own reset. ``rst_n`` resets the ``clk`` domain and
``aresetn`` the ``aclk`` domain. Both are asynchronous active-low inputs, and
each passes through a ``reset_sync`` wrapper in the top. The wrapper has two
stages cleared asynchronously by the pin, followed by two plain stages
without reset, so both assertion and release reach the logic on a clock
edge. A synchronizer output that falls asynchronously would reach the
synchronous reset inputs at an arbitrary point in the cycle, and a register
loaded in that cycle could then reset some of its bits and keep others. With
``test_mode`` at 1 the wrapper output follows the pin, so the tester
controls the reset during scan.

The four stages of each synchronizer are the only flops without scan. Every
other flop is reset synchronously from the synchronized reset or has no reset
(datapath registers). The top pipelines the ``clk`` reset to the partitions
through two more flops, and each partition registers its ``rst_n`` input once
more before use. The stages of the ``clk`` reset path are listed below.

================================= ============== ======
Stage                             Location       Flops
================================= ============== ======
Synchronizer, cleared by the pin  top            2
Synchronizer, plain               top            2
Reset pipeline                    top            2
Reset register                    each partition 1
================================= ============== ======

Counted in ``clk`` rising edges after ``rst_n`` falls, the top's logic takes
the reset at edge 3 and the partitions' logic at edge 6. Counted from the
first rising edge at which the first stage sees ``rst_n`` high, the top's
logic runs normally from edge 5 and the partitions' logic from edge 8. The
``aclk`` reset path has the same synchronizer and no pipeline, so the
``aclk`` logic takes the reset at the third ``aclk`` rising edge after
``aresetn`` falls.

3.2 Reset Lengths
-----------------

A reset must stay asserted until every flop that it clears has taken it and
the other domain has seen it. The minimum lengths follow from the depths
above.

=============================================================== ==========
Step of ``rst_n``                                               ``clk``
                                                                edges
=============================================================== ==========
Plain synchronizer stages                                       2
Top logic takes the reset                                       1
Reset pipeline and partition reset register                     3
State registered in ``clk`` and taken at the next ``aclk`` edge 3
Total, at most                                                  9
=============================================================== ==========

=============================================================== ==========
Step of ``aresetn``                                             ``aclk``
                                                                edges
=============================================================== ==========
Plain synchronizer stages                                       2
``aclk`` logic takes the reset                                  1
``clk`` side sees it in its next phase cycle, clears its state  1
Total, at most                                                  4
=============================================================== ==========

``rst_n`` must be low for at least 16 ``clk`` cycles, and ``aresetn`` for at
least 8 ``aclk`` cycles (16 ``clk`` cycles). Both minimums leave a margin of
seven or more ``clk`` cycles over the depths. A shorter pulse is outside this
specification.

3.3 Each Reset Alone
--------------------

``rst_n`` alone clears the whole ``clk`` domain: the distribution and merge,
the port registers of the ``clk`` interfaces, the ``clk`` side of the
register hand-off, the LAMBDA register, the counters, and all control state
of the lanes and of the analog partition. Stored subbands, computations,
beam requests in flight and partly sent precoders or element words are lost.
SRAM contents are kept, so the codebook and calibration survive. The
``aclk`` domain sees the ``clk`` domain in reset and keeps its AXI4-Lite
port not ready, and accesses caught by the reset end as Interface, section 7
states. Since LAMBDA exists only in the ``clk`` domain, after the reset it
reads back the reset value that the lanes also use.

``aresetn`` alone clears the AXI4-Lite slave and the ``aclk`` side of the
hand-off. Accesses in progress are discarded without a response, and the
``clk`` side drops any result that it holds for them. The ``clk`` domain sees
no further commands and otherwise runs on. Estimates, precoders and beam
requests continue, and LAMBDA keeps its value.

No port accepts a transfer while the logic behind it is in reset. The
AXI4-Lite ready outputs are low while either domain is in reset, including
the partitions' reset register, and while the ``clk`` side still holds state
from an access that ``aresetn`` discarded. At the ``clk`` ports, ``est_ready``,
``beam_ready``, ``pc_valid`` and ``elem_valid`` are low from edge 3 after
``rst_n`` falls, and the first transfer after release can take place at
edge 8 at the earliest.

4 Clock-Domain Hand-off
=======================

Every path from ``aclk`` to ``clk`` is a registered hand-off timed over one
``clk`` period. A toggle flop in ``aclk`` (``aclk_toggle``) is compared with
its copy in ``clk``, which gives a phase flag that is 1 in the ``clk`` cycle
that starts at an ``aclk`` rising edge. A command from ``aclk`` is a level
held for one ``aclk`` cycle, which spans two ``clk`` cycles. The ``clk`` side
acts on it only when the phase flag is 1, so each command acts once.

A result going back to ``aclk`` (read data, response, valid) is held in a
``clk`` register until the ``aclk`` side signals, also qualified by the phase
flag, that it has taken the result. The hand-off therefore works for any
partition latency, odd or even. All of these paths are timed as ordinary
synchronous paths, with no false path and no multicycle path.

5 Scan
======

All flops except the reset synchronizer stages are replaced by the kit's
scan flops (``SDFHx*``), which have no asynchronous reset. A chain holds
flops of one clock only, so ``clk`` and ``aclk`` flops are never mixed. The
partitions' chains are stitched by the flow on the hardened databases, and
the top connects each partition's ``scan_in`` and ``scan_out`` bits to the
top ports as follows.

========================== ========== ========== ========================
``scan_in``, ``scan_out``  Chains     Clock      Flops of
========================== ========== ========== ========================
[3:0]                      4          ``clk``    ``u_lane0``
[7:4]                      4          ``clk``    ``u_lane1``
[11:8]                     4          ``clk``    ``u_lane2``
[15:12]                    4          ``clk``    ``u_lane3``
[19:16]                    4          ``clk``    ``u_analog``
[22:20]                    3          ``clk``    top
[23]                       1          ``aclk``   top
========================== ========== ========== ========================

Chains are balanced within each level. Their lengths follow from the
stitched netlists and are listed with the hand-off views.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate``
wrapper, with the test enable tied to ``scan_en``, so every gate is open in
shift. They gate wide registers that are mostly idle: the lane's operand
register file, working register file and precoder buffer, and the analog
partition's staging registers.

6 Inversion Lane
================

6.1 Operation
-------------

A lane has two estimate banks of 256 words of 128 bits. Each bank holds
eight subbands of 32 words. The estimate writer writes the beats of a
subband into a free slot of the fill bank while the sequencer computes from
the other bank. The banks swap when the compute bank is empty and the fill
bank holds at least one complete subband. A subband that is still open in
the fill bank then moves to slot 0 of the new fill bank: the lane holds
``est_ready`` low until no beat is in flight, swaps, and copies the open
subband's beats one a cycle, each read from the old bank and written to the
new one three cycles later. The writer continues the subband there after
the copy's last write, and the sequencer starts on the new compute bank
after its last read. A complete subband is therefore computed whatever a
later partial subband does, a subband never spans two banks, and no bank is
read and written in one cycle. A pulse on ``est_abort`` discards the partial subband
being written and increments the drop counter ``sts_drops``.

The operand fetch reads 128 bits (four complex samples) a cycle from the
compute bank into an operand register file. The complex multiply-accumulate
unit (CMAC) multiplies 16-bit complex operands in two pipeline stages and
adds one product a cycle into a 40-bit complex accumulator. The working
register file holds the 36 complex entries of the lower triangle of an 8x8
Hermitian matrix, with two read ports and one write port. A pipelined
reciprocal square root unit serves the Cholesky diagonal. When the
precoder is complete it is rounded to 16-bit I/Q and sent as 32 beats
with its subband tag.

The lane latches ``cfg_lambda`` when the Gram phase of a subband starts and
uses that value for the whole subband.

6.2 Schedule
------------

The sequencer runs one fixed program of dot products on the CMAC. Its
phases and their CMAC operations are as follows.

====================================== ============ ========================================
Phase                                  Operations   Note
====================================== ============ ========================================
Gram, G = HHᴴ + λI                     576          diagonal first, which sets the block
                                                    normalization shift
Cholesky                               84           plus 8 reciprocal square roots
Triangular inverse                     84
G⁻¹ from the inverse factor            120
W = HᴴG⁻¹                              1,024
Total                                  1,888
====================================== ============ ========================================

The Cholesky column recurrence is scheduled around the latency of the
reciprocal square root, and the factor, its inverse and G⁻¹ are computed in
place in the working register file. With pipeline bubbles the program takes
about 2,100 cycles at one CMAC and about 1,150 cycles at two. Widths,
rounding and scaling are fixed by the bit-accurate reference model and are
described in the Inversion Lane Arithmetic document.

7 Analog Path
=============

The analog partition registers each beam request at its port. It reads the
codebook entry named by the 8-bit beam index from the three codebook macros
in parallel, and one calibration row for each of the four output beats. It
adds phases modulo 64, combines the gains and registers the element words at
its output. Back-to-back requests need one codebook read a request and one
calibration row a beat, so the partition sustains one request every four
cycles. The stages from the ``beam_*`` port to the ``elem_*`` port are as
follows.

======= =====================================================================
Stage   Action
======= =====================================================================
1       request captured in the port register
2       codebook and calibration addresses registered, memory access merged
3       macros read
4       read data registered
5       phase sum and gain product registered
6       offset added, element word registered at the ``elem_*`` port
======= =====================================================================

The top loads the codebook and the calibration table through the memory
port ``mem_*`` of the partition, one 32-bit word at a time. Staging
registers inside the partition (384 bits for a codebook entry and 256 bits
for a calibration row) collect the words, and the last word of an entry or
row writes it to its macros in one cycle. A beam read therefore sees the
whole old entry or the whole new one. A memory access always takes its
macro in the cycle in which it arrives, and the beam pipeline stalls for
that cycle. The port protocol and the word layouts are given in Interface,
sections 5 and 6.

8 Estimate Distribution and Precoder Merge
==========================================

The tag is any 8-bit value, so the top does not route by tag. A beat begins
a subband when none is open, or when ``est_tag`` differs from the tag of the
open subband, and the subband closes after its 32nd beat. Each beat passes
the ``est_*`` port register and an input stage, which compares its tag with
the pending tags, and goes from there through a spine register to its lane.

A subband opens when its first beat leaves the input stage for a lane. It is
outstanding in that lane, and its tag is pending there, from its opening
until one cycle after the 32nd beat of its precoder is transferred at
``pc_*``. At each opening the top chooses a lane from the state of that
cycle, as follows:

1. If the tag is pending in a lane, the subband goes to that lane.
2. Otherwise it goes to the lane with the most free slots, where a lane has
   16 slots less its outstanding subbands.
3. Ties are broken by a rotation that starts at lane 0 after reset. The
   first tied lane at or after the rotation is chosen, and the rotation
   then moves to the lane after the chosen one.

Equal tags therefore leave in order, and distinct tags are spread evenly
over the lanes whatever their values. A lane that is not ready holds up the
estimate port, and the subbands behind it wait even if they would go to
another lane. An opening therefore waits while the beats ahead of it wait
for their lane. It also waits while the lane of rule 1 has 16 outstanding
subbands, or, where rule 1 does not apply, while every lane has 16.

A tag change before beat 32 aborts the open subband. The top pulses
``est_abort`` for one cycle on the lane that received the partial subband,
before any beat of the next subband reaches that lane, whichever lane the
next subband goes to. The aborted
subband leaves its lane's outstanding count and pending tags before the
choice for the subband that aborted it. A subband that stops short without
a tag change stays open, and later beats with its tag continue it.

The merge forwards whole precoders of 32 beats and arbitrates round-robin
between the lanes that have one ready. The order across lanes is free, and
within a lane it is the order of the estimates.

9 Throughput and Latency
========================

9.1 Turnaround
--------------

The turnaround is counted from the cycle in which the last estimate beat is
first offered to the cycle in which the last precoder beat is sent, for 64
subbands. It must be at most 39,321 cycles (40 µs, a third of a slot). The
workload run of the testbench prints it as ``FIGURE turnaround_cycles``.

With balanced tags each lane takes 16 subbands. The 64 subbands arrive as
2,048 beats, so the last beat can be offered at cycle 2,047 at the earliest.
Lane k holds its first complete subband at cycle 32(k + 1) and then computes
without a gap, because at each swap the fill bank holds a complete subband.
With T cycles a precoder the last lane finishes at about 128 + 16T. At
T = 2,100 this is 33,728 cycles, so the turnaround is at most about 31,700
cycles. In practice the source is held up from about cycle 1,150, when the
fill banks are full, until the first swaps at about cycle 2,130, so the last
beat is offered at about cycle 3,030 and the workload should read about
30,700. The limit holds for T up to (39,321 + 2,047 − 128) / 16, about 2,570
cycles, even when counted from cycle 2,047.

9.2 Beam Latency
----------------

The beam latency is counted from the ``clk`` edge at which a request is
transferred at ``beam_*`` to the edge at which ``elem_valid`` rises at the
pins, with ``elem_ready`` high, no memory access and no earlier request in
progress. It must be at most 11 cycles. The workload run prints
it as ``FIGURE beam_latency_cycles``.

The budget is split between the levels. The analog partition may use at most
6 register stages from its ``beam_*`` port to its ``elem_*`` port, and uses
the six of section 7. The top may use at most 4, which are the ``beam_*``
port register at the north edge, two pipeline flops down the central channel
and the ``elem_*`` port register at the south edge. The first stage takes
the request at the edge of its transfer, so at most 10 stages give a latency
of at most 9 cycles, two below the limit. B0 comes
from the same RTL and has the same number of stages.

10 Floorplan
============

10.1 Partition Sizes
--------------------

The first sizes take 0.14 µm² a cell and 25% growth from scan, the clock
tree and repair. To this are added five hold buffers on each SRAM input (the
kit's ``HB1xp67``, 0.058 µm²) and, in the analog partition, 640 staging bits
as scan flops (``SDFHx1``, 0.365 µm²). A ``fakeram_256x128`` has 138 inputs
and a ``fakeram7_64x256`` 264. The core of a partition is taken to fill its
outline. The derivation is shown below.

=================================================== ============ ============
Quantity (µm²)                                      Lane         Analog
=================================================== ============ ============
Logic, cells x 1.25 x 0.14                          4,025        3,325
Hold buffers, 1,380 and 3,390                       80           198
Staging registers                                   none         233
Standard cells                                      4,105        3,756
Core less macros at the utilization target          7,746        7,825
Macros                                              2,809        5,770
Outline                                             10,555       13,595
First outline (µm)                                  80 x 132     136 x 100
=================================================== ============ ============

Growth from 21% to 40% has been seen on this kit, so the sizes are set again
from the first synthesis and once more from the first routed area.

The first routed areas set the hold allowance again. Hold repair pads the
SRAM inputs with the kit's ``HB4xp67`` (0.102 µm²). The clean run at
fd9df35 (One Make Signoff From an Empty Build, in the run records) left
3,634 of them in the analog partition, which has 678 SRAM inputs: 5.4 a
pin. The analog flow therefore
allows six ``HB4xp67`` on each SRAM input (415 µm²), where five ``BUFx2``
(247 µm²) had been allowed. The partition's height is fixed, so its core
widens by about 3.8 µm. The die's width comes from the lanes, so the die
keeps its size. The lane keeps five ``BUFx2`` a pin. Its final utilization
was 55.1%, inside its target of 53% +/- 3.

10.2 A0 Outline
---------------

The floorplan follows the data flow. The lanes stand in two rows on either
side of the spine, with a plain channel between the two lanes of a row. The
analog partition lies below the lower row, next to the keep-out, and thin
strips of top logic line the edges. Lanes 0 and 1 are placed in R0 with
their pins on the south edge, and lanes 2 and 3 are mirrored about the x axis
(MX), so all four lanes face the spine with their 80 µm edge. Estimate pins
lie near the banks and precoder pins at the other end of that edge. The
first outline places the regions as follows, with x from the west edge and
y from the south edge.

====================== ================== ============ =============
Region                 Lower left (µm)    Size (µm)    Orientation
====================== ================== ============ =============
Die                    0, 0               206 x 440
South strip            0, 0               206 x 20
Keep-out               0, 0               20 x 20
``u_analog``           17, 20             136 x 100    R0
Lower channel          17, 120            172 x 12
``u_lane2``            17, 132            80 x 132     MX
``u_lane3``            109, 132           80 x 132     MX
Spine                  17, 264            172 x 20
``u_lane0``            17, 284            80 x 132     R0
``u_lane1``            109, 284           80 x 132     R0
North strip            0, 416             206 x 24
West and east strips   0, 0 and 189, 0    17 x 440
====================== ================== ============ =============

The central channel (x from 97 to 109) runs between the lanes of both rows
and carries the beam request pipeline flops and repeaters from the north
pins to the analog partition. The strips and the spine are sized by the
buses they carry rather than by the top's cells. At its middle the spine
carries the estimate bus, LAMBDA and the status of lanes 1 and 3, and the
precoders of lanes 0 and 2, about 480 wires. They take 66% of the 728
horizontal M4 and M6 tracks in 20 µm. A 12 µm channel would offer only 437
such tracks, so the spine remains a region of top logic with its
repeaters and is not a plain channel.

Plain channels between partitions are at most 12 µm wide. The kit's tap
command skips rows shorter than 14 µm, and a 12 µm channel has only such
rows, so the floorplan script places the taps in every channel row itself.

The keep-out for the chip's PVT monitor is a 20 x 20 µm square at the
south-west corner of the die. It carries placement blockages and routing
blockages on M1 to M5, the power grid included.

Pin sides are listed in Interface, section 1. The north strip is at least 5%
of the die height and holds only top logic that can move (the beam request
ingress). West and east pins lie below the B0 north edge.

10.3 B0 Outline
---------------

In B0 the north neighbour takes a strip of 5% of the A0 height along the
north edge, which gives a die of 206 x 418 µm with the first outline. Only
the top is implemented again, from the same RTL. The partition databases are
reused unchanged and stay at their A0 positions, since the north strip
absorbs the whole change. The beam request ingress moves into the central
channel. North pins keep their x positions, order and layers on the new
edge. All other pins and the keep-out keep their coordinates.

10.4 Outline Set From Synthesis
-------------------------------

The first synthesis gave a lane of 44,627 cells (6,212 µm² of standard
cells), most of the growth over the first estimate being the whole-precoder
buffer of section 6 (4,096 bits with its read multiplexer), and an analog
partition of 10,789 cells. The lane keeps its 80 µm spine edge and takes its
height from the area, and the analog partition keeps the height that its
84 µm macros set. The partition outlines and the A0 outline follow from
these sizes with the strips, spine and channels above. The table lists the
outline that the floorplan script derives from the partition databases.

====================== ================== ================== =============
Region                 Lower left (µm)    Size (µm)          Orientation
====================== ================== ================== =============
Die, A0                0, 0               205.848 x 640.170
Die, B0                0, 0               205.848 x 608.161
``u_analog``           16.896, 20.52      115.452 x 94.5     R0
``u_lane2``            16.896, 126.9      79.92 x 229.5      MX
``u_lane3``            108.672, 126.9     79.92 x 229.5      MX
``u_lane0``            16.896, 376.38     79.92 x 229.5      R0
``u_lane1``            108.672, 376.38    79.92 x 229.5      R0
====================== ================== ================== =============

The die width is 17 + 2 x 79.92 + 12 + 17 µm, rounded up to whole sites. The
height below the north strip is 20 + 94.5 + 12 + 2 x 229.5 + 20 µm, and the
north strip of 34.29 µm exceeds 5% of the A0 height (32.01 µm), so B0 keeps
a strip of 2.28 µm above the lanes. The channel between the lane columns is
11.86 µm, the lower channel 11.88 µm and the spine 19.98 µm.

11 Layers and Power
===================

Partitions route signals on M1 to M6, and their supply pins are M6 straps.
The top routes signals on M1 to M7 and crosses partitions on M7 only. M7 is
vertical, so east-west buses stay in the spine. M8 and M9 carry only power,
as a mesh over the whole die fed at bump points on M9. Each feed is modelled
over a pad-sized area of the straps, because a single-point feed exaggerates
the local drop. The top reaches each partition's M6 straps through vias from
its M7 straps.

The static IR-drop limit of 3% a rail is divided between the levels, because
their drops add. Each partition may drop at most 1% and the top at most 2%.
Each SRAM is taken as 3 mW.

12 Partition Port Budgets
=========================

Every functional partition input and output is registered inside the
partition at the port. No logic lies between port and flop, except behind
two inputs that must act on their partition's port registers in the cycle
in which they arrive. In the analog partition ``elem_ready`` drives a 2:1
select into the enables of the clock gates of the element word register and
of the six-word backlog behind it, and into the valid, pointer and count
registers. In the lane ``pc_ready`` passes one gate to the load enable of
the 136 port flops and of their skid register. The top drives each
partition input from its own flop and captures each partition output in its
own flop. A path between the levels therefore consists of a flop in one
level, the wire and repeaters of the top, and a flop in the other level.

Each partition input gets an external input delay of 60% of the period, and
each output an external output delay of 60%. The arithmetic for ``clk`` in
func is as follows.

=========================================================== ============
Quantity                                                    ps
=========================================================== ============
Period                                                      1,017.25
External delay, 60% (input or output)                       610
Setup uncertainty, section 13                               30
Left inside the partition, port to flop or flop to port     377
=========================================================== ============

Inside the partition every other path holds only a buffer and the flop,
which needs well under 377 ps. ``elem_ready`` and ``pc_ready`` have the same
budget and meet it with their logic. The analog partition computes every
value that depends on ``elem_ready`` twice from registered state, once for
each value of ``elem_ready``, so that only the select follows the port. Its
ECO also puts a buffer on the clock pin of each backlog clock gate, which
gives the gate's enable path about 20 to 30 ps more. In the lane,
``pc_ready`` needs only its gate and the buffers of its fanout. The top
keeps its part within the 610 ps, namely the clock-to-output delay of its
flop and the wire with its repeaters for an input, or the wire, repeaters
and its flop's setup for an output. The uncertainty is counted once, in the
partition's check. In shift every
partition port gets 2 ns of the 10 ns period, as the top's scan ports do.

13 Timing Targets
=================

The sign-off targets for timing apply to every level and mode.

================================ ===============================================
Item                             Target
================================ ===============================================
Setup corner                     SS, 0.63 V, 100 C
Hold corners                     SS and FF
Clock uncertainty                30 ps setup, 8 ps hold
On-chip variation                5% derate, early and late
Top port budgets                 Interface, section 1
Partition port budgets           section 12
SLVT cells                       at most 32% of the level's cells
================================ ===============================================

Every timing exception has a written reason in the SDC.

14 Utilization and Channel Measurement
======================================

The utilization of a partition is its standard-cell area over its core area
less the macro outlines. The target is 53% for the lanes and 48% for the
analog partition, with a tolerance of plus or minus 3 points. The project's
utilization script reads each routed partition database, sums the area of
placed standard cells other than fillers (taps and hold buffers included)
and divides by the core area less the macros.

This figure differs from the ``utilisation_pct`` of the sign-off tool, which
counts macro area as used. At the first outline the tool's figure reads
about 66% for a lane and 70% for the analog partition. The locked limits
carry no utilization bar, and both figures are reported side by side.

The floorplan check script measures each plain channel as the gap between
the facing edges of two partitions where no region of top logic is defined,
and holds it to the width limit of section 10.2. The same script checks the
north strip, the keep-out and its blockages, pin sides, macro orientation,
scan chains, routing layers, and that each cell in a channel has a tap
within the kit's distance.

=================
Integration Notes
=================

1 Block
=======

The beamforming weight generator is delivered as one hardened block,
``bfw_top``, in two revisions. A0 tapes out first. B0 has a shorter outline
that leaves room for the north neighbour, and keeps every pin other than the
north pins at its A0 coordinates. The design, its ports and its registers are
described in the Specification and the Interface documents.

2 Hand-off Views
================

``make handoff-eco-A0`` writes the views of a revision to
``build/handoff/A0`` (and B0 likewise) from the final database of its late
change (section 2.1), with input slew tables of 5 to 300 ps and a 300 ps
limit on every input. Those are the views to integrate. The views of the
frozen database, ``make -f flow/flow.mk LEVEL=bfw_top
LEVEL_MK=flow/top/top.mk REVISION=A0 handoff``, limit the block's own
inputs to 100 ps, since there the ``test_mode`` input drives an INVx1
211 um from its pin with no buffer (491.6 ps there with 300 ps at the
pin). The figures of these notes name their run. Release 1.1 (5ba1224)
hands over the views of the late change, built in its release run
(Release 1.1: The Input-Buffer Late Change From an Empty Build, in
``runs/``); release 1.0 (380a10a) handed over the frozen views. The
design described here is head's, whose lane, beam port and func SDC
differ from release 1.1's (Open-Subband Copy, Clock-Pin Offset and
Reserved Beam Bits, in ``runs/``). Both revisions at head are SIGNOFF
PASS with their late changes (section 14 of that record), and their views
were built from those late changes and read back, with the clock-pin
offset of section 4 in their SDC; A0's die is within the frozen outline.
The buffer table of section 2.1, the power table of section 8.3, the port
table of section 6.2 and the north pin table of section 10 come from those
runs; the port and north pin tables, generated again from head's views,
are unchanged.

The views of each revision are listed below.

========================= ============================ ============================================= ==========================
View                      File                         Made by                                       Used for
========================= ============================ ============================================= ==========================
Layout                    ``bfw_top.gds``              KLayout stream of the final DEF with the      mask data, chip DRC and
                                                       cells' layout, the partitions' streams        LVS
                                                       merged in
Abstract                  ``bfw_top.lef``              OpenROAD ``write_abstract_lef`` of the final  chip placement and
                                                       database, opened at the signal pins on M1 to  routing
                                                       M6 and below M6 at the keep-out
Timing views              ``bfw_top_ss.lib``,          OpenROAD ``write_timing_model``, one session  chip timing in func
                          ``bfw_top_tt.lib``,          for each corner, from the final database
                          ``bfw_top_ff.lib``           with its extracted parasitics and the
                                                       partitions' views of that corner
Netlist                   ``bfw_top.v``                OpenROAD ``write_verilog`` without taps and   timing, equivalence and
                                                       fillers (``-remove_cells``)                   simulation
Physical netlist          ``bfw_top_physical.v``       OpenROAD ``write_verilog`` with every         LVS
                                                       instance, taps and fillers included
Parasitics                ``bfw_top_ss.spef``,         OpenROAD ``extract_parasitics`` of the final  chip timing with the
                          ``bfw_top_tt.spef``,         database, one file under each corner's name   netlist
                          ``bfw_top_ff.spef``
Constraints               ``bfw_top_func.sdc``,        the block's constraints of each mode,         port budgets and block
                          ``bfw_top_shift.sdc``        section 6                                     timing
Pin order                 ``bfw_top_pins.txt``         ``flow/top/pin_order.py`` from the abstract   pin planning with the
                                                                                                     chip and its neighbours
Partition views           ``inversion_lane.v``,        the partitions' final databases, netlists     flat timing of the whole
                          ``.spef`` and ``.sdc``,      with taps and fillers                         block
                          ``analog_weights.*``
Logs                      ``logs/``                    the sessions that wrote and read the views    record
========================= ============================ ============================================= ==========================

The kit has one set of RC rules for every corner, so the three SPEF files
hold the same extraction. The timing views are written from the func SDC
less its driving cells, so that the chip's clock buffers are not counted
twice (``flow/top/views.tcl``; the partitions' views at the block's own
level are written the same way). Each data input's setup, hold, recovery
and removal values are tables over the input's transition at 5, 40, 80, 160
and 300 ps (the block's own views of a frozen database: 5 to 100 ps),
written as one model at each
slew, and each input has the last slew as its ``max_transition``: at
320 ps the wires behind some of a partition's inputs took the first cells
over their own 320 ps limit, and the session stops on any such pin. ``write_timing_model`` leaves
derates out of every value, so each check value is shifted by what the
block's 5% derates take from that input's worst slack (capture clock early
and data late for setup, capture clock late and data early for hold); the
delay arcs are written without derates, since the chip derates them as
cells. Clock inputs are characterised at an ideal edge.

The rule ends by reading the views back (``flow/top/handoff_check.sh``). It
fails on any error, and on any warning other than the missing timing view
of taps and fillers. OpenROAD links the physical netlist against the kit's
LEF files, the partitions' abstracts and the block's abstract, whose pins
must match the netlist's ports in name and direction. No obstruction may
cover a signal pin on its layer or lie in the keep-out below M6. OpenSTA
reads each timing view with the cell and partition views of its corner.
Its pins must match the netlist's ports, and the func SDC is read both
against an instance of the block and against the netlist. Every port has a
timing arc except the 17 listed below.

============================================= ==============================================
Port                                          Reason
============================================= ==============================================
``test_mode``                                 held at 0 in func
``s_axi_bresp[0]``, ``s_axi_rresp[0]``        0 in every response, since a response is OKAY
                                              or SLVERR, and tied to 0 by synthesis
``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``  unused, since address bits [1:0] are ignored
``beam_data[31:22]``                          unused, since the reserved bits are ignored
============================================= ==============================================

2.1 Input Buffers of the Late Change
------------------------------------

With 300 ps at every data input, some inputs of the frozen databases take
their first pin inside over its 320 ps limit. At head these are
``test_mode`` (an INVx1 far from the pin, 462.2 ps in A0 and 431.2 ps in
B0), ``pc_ready`` (its port buffer in the spine, 377.9 ps and 379.1 ps)
and ``scan_in[20]`` (a wire repeater) in both revisions, and in A0 also
``scan_in[22]`` (a hold cell). The late change (``make eco-A0``, ``make
eco-B0``; ``eco/input_buffers.sh``) finds them by query and puts a buffer
next to each of their pins, with repeaters where one buffer cannot drive
the wire: on ``test_mode`` and on ``pc_ready``, whose repeater moves out
of ``u_lane3`` into the spine. No pin, partition, clock tree cell or other
cell moves, and the sign-off's ``[frozen]`` table finds no change in
ports, logic, pins, outline, clock tree or placement. The router may still
redraw wires of other nets next to the new cells: in release 1.1 it
redrew 13 (A0) and 16 (B0) clock nets of the trunk taps (Repeatable
Stages and the Input-Buffer Late Change, section 6); at head this was not
counted. Its cells at head (Open-Subband Copy, Clock-Pin Offset and
Reserved Beam Bits, section 14):

======== =============== ================= ====== ========================================
Revision Port            Cell              Master Place (um), distance from the pin
======== =============== ================= ====== ========================================
A0       ``pc_ready``    ``eco_input_0``   BUFx6f (204.120, 332.640), 1.6 um
A0       ``pc_ready``    ``eco_input_0_1`` BUFx6f (160.920, 358.290), about 70 um, in the spine
A0       ``scan_in[20]`` ``eco_input_1``   BUFx3  (1.188, 38.340), 1.3 um
A0       ``scan_in[22]`` ``eco_input_2``   BUFx2  (1.188, 39.420), 1.1 um
A0       ``test_mode``   ``eco_input_3``   BUFx6f (1.188, 28.350), 1.2 um
A0       ``test_mode``   ``eco_input_3_1`` BUFx6f (1.404, 132.840), about 105 um, on the wire
B0       ``pc_ready``    ``eco_input_0``   BUFx6f (204.120, 332.640), 1.6 um
B0       ``pc_ready``    ``eco_input_0_1`` BUFx6f (154.872, 358.290), about 76 um, in the spine
B0       ``scan_in[20]`` ``eco_input_1``   BUFx2  (1.188, 38.340), 1.3 um
B0       ``test_mode``   ``eco_input_2``   BUFx3  (1.188, 28.350), 1.2 um
B0       ``test_mode``   ``eco_input_2_1`` BUFx3  (1.350, 106.380), about 78 um, on the wire
======== =============== ================= ====== ========================================

With the buffers, every data input accepts 300 ps, and no pin of the
block is over its limit (``scripts/input_slew.tcl`` at head). The closest
are the delay cells behind ``scan_in[23]`` in A0 (307.5 ps) and
``scan_in[22]`` in B0 (318.0 ps), against 320 ps. The views of the late
change therefore carry 300 ps as the ``max_transition`` of every input and
check tables from 5 to 300 ps, as the partitions' views do.

3 Pins, Outline and Layers
==========================

The edge of each port is given in Interface, section 1, and the coordinates
and layers of each pin are in the abstract and the pin order of each
revision. The outlines are derived in Specification, section 10.4. The
signal pins are placed as follows.

======= ====== ===== ================================================
Edge    Pins   Layer Interfaces
======= ====== ===== ================================================
West    306    M4    clocks, resets, test, estimates, AXI4-Lite
North   34     M5    beam requests
East    138    M4    precoders
South   162    M5    element words
======= ====== ===== ================================================

The block uses the layers below. The abstract obstructs M1 to M9 over the
whole outline, except at the signal pins on M1 to M6 and below M6 in the
keep-out, so the chip routes nothing over the block.

========= ================================================================
Layer     Use in the block
========= ================================================================
M1, M2    standard-cell rails and signals
M3 to M6  signals, with straps of the top's grid on M5 and M6 and the
          partitions' supply straps on M6
M7        top signals, the only signal layer over the partitions, and straps
M8, M9    power mesh only, with the supply pins on M9
========= ================================================================

4 Clocks
========

``clk`` and ``aclk`` come from one source and are timed together as
synchronous clocks. Their settings are given below.

================ ======================== ==================================
Item             ``clk``                  ``aclk``
================ ======================== ==================================
Frequency        983.04 MHz               491.52 MHz
Period           1,017.25 ps              2,034.5 ps
Source           the chip                 ``clk`` divided by two outside
                                          the block, synchronously
Phase at the pin reference for ``aclk``   rises with every second rising
                                          edge of ``clk``
Offset at the    reference                within 50 ps of ``clk``, early
pin                                       or late
Uncertainty      30 ps setup, 8 ps hold   30 ps setup, 8 ps hold
Derate           5% early and late        5% early and late
================ ======================== ==================================

The SDC declares ``aclk`` as a divide-by-two generated clock of the ``clk``
pin. The chip's clock tree must hold the offset between the two pins to the
figure in the table. The func SDC adds it to the uncertainty of every path
between the two clocks (80 ps setup and 58 ps hold), in both directions,
and the block is signed off and timed flat with it. The timing
views give the insertion delay behind each clock pin, so the chip's tree
can be balanced to it.

5 Resets
========

``rst_n`` and ``aresetn`` are asynchronous and active low. Either may be
asserted and released at any time and alone, and each is synchronized inside
the block. Both clocks must run while either reset is asserted and released,
because the synchronizers and the synchronous resets act on clock edges. The
resets are described below, and in full in Specification, section 3.

=========== ======== ===================== ===================================================
Reset       Domain   Minimum length (low)  Effect when asserted alone
=========== ======== ===================== ===================================================
``rst_n``   ``clk``  16 ``clk`` cycles     Clears the ``clk`` domain, the partitions' control
                                           state and every transfer in flight. SRAM contents
                                           are kept. The AXI4-Lite port is held not ready.
``aresetn`` ``aclk`` 8 ``aclk`` cycles     Clears the AXI4-Lite slave and the ``aclk`` side
                                           of the hand-off. Accesses in progress get no
                                           response. The ``clk`` domain runs on.
=========== ======== ===================== ===================================================

In func each reset pin is timed to its synchronizer with a maximum delay of
one ``clk`` period and has no hold requirement. The outcome of an AXI4-Lite
access caught by either reset is given in Interface, section 7.

6 Ports and Constraints
=======================

6.1 Modes
---------

The block has two modes, each with its own SDC. Their settings are given
below.

======= ======================= ============= ============= ======================================
Mode    File                    ``scan_en``   ``test_mode`` Clocks
======= ======================= ============= ============= ======================================
func    ``bfw_top_func.sdc``    0             0             as in section 4
shift   ``bfw_top_shift.sdc``   1             1             both pins at 100 MHz from one source,
                                                            ``aclk`` undivided
======= ======================= ============= ============= ======================================

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF in both
modes. Every minimum external delay is 0. Each SDC sources the sign-off
command's helper ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival``
counts the budgets from the mean clock arrival at the port's registers.
Against the timing views, which hold no register, it counts them from the
clock pin. Read as it stands, with neither ``SIGNOFF_MODE`` nor
``PARTITION_VIEWS`` set, the func SDC limits the paths from ``scan_en`` to
10 ns with no hold check, times only the hold of ``scan_in``, and times
``scan_out`` at 410 ps. Sign-off reads it with ``SIGNOFF_MODE`` set, which
holds ``scan_en`` at 0.

6.2 Port Budgets
----------------

Every port is listed below by interface, with its external delay in each
mode. A figure is the maximum input or output delay, "hold only" marks a
port whose setup is not timed in that mode, "untimed" one with no timing at
all, and "max delay" a path limit: that of a reset pin, and in func that
of ``scan_en``, which the func SDC, read with neither sign-off's mode
variable nor the partition views' one set, limits to 10 ns with no hold
check (sign-off holds ``scan_en`` at 0 in func). The table is generated
from the SDC and the pin order of a hand-off folder, with
``HANDOFF=build/handoff/A0 sta -no_init -no_splash -exit
scripts/port_table.tcl``, and is generated again whenever either changes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Dir
     - Edge
     - Layer
     - Clock
     - Func (ps)
     - Shift (ps)
   * - Clocks
     - ``clk``
     - in
     - west
     - M4
     -
     -
     -
   * -
     - ``aclk``
     - in
     - west
     - M4
     -
     -
     -
   * - Resets
     - ``rst_n``
     - in
     - west
     - M4
     -
     - max delay 1,017.25
     - constant 1
   * -
     - ``aresetn``
     - in
     - west
     - M4
     -
     - max delay 1,017.25
     - constant 1
   * - Estimates
     - ``est_data[127:0]``
     - in
     - west
     - M4
     - ``clk``
     - 410
     - 2,000
   * -
     - ``est_ready``
     - out
     - west
     - M4
     - ``clk``
     - 410
     - 2,000
   * -
     - ``est_tag[7:0]``
     - in
     - west
     - M4
     - ``clk``
     - 410
     - 2,000
   * -
     - ``est_valid``
     - in
     - west
     - M4
     - ``clk``
     - 410
     - 2,000
   * - Beam requests
     - ``beam_data[31:0]``
     - in
     - north
     - M5
     - ``clk``
     - 460
     - 2,000
   * -
     - ``beam_ready``
     - out
     - north
     - M5
     - ``clk``
     - 460
     - 2,000
   * -
     - ``beam_valid``
     - in
     - north
     - M5
     - ``clk``
     - 460
     - 2,000
   * - Element words
     - ``elem_data[159:0]``
     - out
     - south
     - M5
     - ``clk``
     - 510
     - 2,000
   * -
     - ``elem_ready``
     - in
     - south
     - M5
     - ``clk``
     - 510
     - 2,000
   * -
     - ``elem_valid``
     - out
     - south
     - M5
     - ``clk``
     - 510
     - 2,000
   * - Precoders
     - ``pc_data[135:0]``
     - out
     - east
     - M4
     - ``clk``
     - 460
     - 2,000
   * -
     - ``pc_ready``
     - in
     - east
     - M4
     - ``clk``
     - 460
     - 2,000
   * -
     - ``pc_valid``
     - out
     - east
     - M4
     - ``clk``
     - 460
     - 2,000
   * - AXI4-Lite
     - ``s_axi_araddr[15:0]``
     - in
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_arready``
     - out
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_arvalid``
     - in
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_awaddr[15:0]``
     - in
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_awready``
     - out
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_awvalid``
     - in
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_bready``
     - in
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_bresp[1:0]``
     - out
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_bvalid``
     - out
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_rdata[31:0]``
     - out
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_rready``
     - in
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_rresp[1:0]``
     - out
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_rvalid``
     - out
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_wdata[31:0]``
     - in
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_wready``
     - out
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_wstrb[3:0]``
     - in
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * -
     - ``s_axi_wvalid``
     - in
     - west
     - M4
     - ``aclk``
     - 1,120
     - 2,000
   * - Test
     - ``scan_en``
     - in
     - west
     - M4
     - ``clk``
     - max delay 10,000
     - constant 1
   * -
     - ``test_mode``
     - in
     - west
     - M4
     - ``clk``
     - constant 0
     - constant 1
   * -
     - ``scan_in[22:0]``
     - in
     - west
     - M4
     - ``clk``
     - hold only
     - 2,000
   * -
     - ``scan_in[23]``
     - in
     - west
     - M4
     - ``aclk``
     - hold only
     - 2,000
   * -
     - ``scan_out[22:0]``
     - out
     - west
     - M4
     - ``clk``
     - 410
     - 2,000
   * -
     - ``scan_out[23]``
     - out
     - west
     - M4
     - ``aclk``
     - 410
     - 2,000

7 Scan
======

The block has 24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]``. A chain
holds flops of one clock. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` at 1, ``rst_n`` and ``aresetn`` held high by the tester, and
every clock gate open. ``test_mode`` also makes both resets follow their
pins, so the tester controls them during scan. The eight reset
synchronizer flops are outside the chains. The chains are listed below by
their bits of ``scan_in`` and ``scan_out``.

========== ============ ========== ===================================
Bits       Flops of     Clock      Length (flops)
========== ============ ========== ===================================
[3:0]      ``u_lane0``  ``clk``    2,313 on [3], 2,316 on the others
[7:4]      ``u_lane1``  ``clk``    2,313 on [7], 2,316 on the others
[11:8]     ``u_lane2``  ``clk``    2,313 on [11], 2,316 on the others
[15:12]    ``u_lane3``  ``clk``    2,313 on [15], 2,316 on the others
[19:16]    ``u_analog`` ``clk``    815 each
[22:20]    top          ``clk``    906 on [22], 908 on the others
[23]       top          ``aclk``   170
========== ============ ========== ===================================

The lengths are taken from the scan reports written when each database was
stitched: the lane and the analog partition at RTL 6930385 (their chains
were the same in the rebuild), and the top in A0 and B0 at RTL 20603df,
whose chains are equal. The longest chain sets the
shift length of a pattern, 2,316 cycles.

8 Keep-out, Supplies and Power
==============================

8.1 Keep-out
------------

The chip's PVT monitor needs the 20 x 20 µm square at the south-west corner
of the block, from (0, 0) to (20, 20) µm in both revisions. The block places
no cells there and routes nothing below M6, its power grid included. The
abstract leaves M1 to M5 and the threshold-voltage layers open there, and
M6 to M9 may cross it and are shown as obstructions.

8.2 Supply Pins
---------------

``VDD`` and ``VSS`` are the only supply pins, both on M9. Each pin is the
part of the block's M9 straps under a 16 x 16 µm bump pad. The pads stand in
columns 25 µm apart from x = 28 µm and rows 50 µm apart from y = 40 µm
(pad centres), and the net alternates along each row and column. The rows
stop below the B0 north edge, so both revisions have the same 84 pads, 42 for
each net.

8.3 Power and IR Drop
---------------------

The static IR-drop limit of 3% a rail is shared between the levels, because
their drops add. Each partition may drop 1% and the top 2%, with 3 mW taken
for each SRAM. The chip's own drop up to the bumps is outside these limits.
The figures of each level are listed below.

=================== ========= ====================== ============= ============= ========
Level               Instances Power each (mW)        IR drop VDD   IR drop VSS   Limit
=================== ========= ====================== ============= ============= ========
``inversion_lane``  4         24.9                   0.46%         0.37%         1%
``analog_weights``  1         25.7                   0.58%         0.62%         1%
Top logic, A0       1         7.4                    1.29%         1.02%         2%
Top logic, B0       1         7.2                    1.29%         1.02%         2%
Block               1         132.6 (A0), 132.4 (B0)
=================== ========= ====================== ============= ============= ========

The figures come from head's sign-off runs (Open-Subband Copy, Clock-Pin
Offset and Reserved Beam Bits, sections 12 and 14, in ``runs/``): the
lane's and both late changes' ``--record`` runs and the analog
partition's ``--release`` run. The top logic's power is the block's less
the partitions' own. Power and IR drop are
estimates, as stated in section 9.

9 Estimates
===========

The SRAM macros have a typical Liberty view only, which sign-off derates by
10%. Every figure that rests on that view is an estimate: the timing of
paths that start or end at an SRAM inside the partitions, the power of the
lanes, of the analog partition and of the block, and the IR drop of every
level. The block's timing views hold no SRAM arc, because every partition
port is registered.

10 Differences in B0
====================

B0 differs from A0 as follows.

==================== =============================================================
Item                 B0 against A0
==================== =============================================================
Outline              lower by a north strip of 5% of the A0 height, same width
North pins           same x positions, order and layers, on the new north edge
Other pins           same coordinates and layers
Keep-out             same coordinates
Bump pads            same positions
Partitions           same databases at the same positions, not rotated
Top                  implemented again from the same RTL
ID register          same value, since the RTL is the same
Views                new GDS, LEF, Liberty, netlists, SPEF and pin order for the
                     top, the same SDC
==================== =============================================================

11 Partitions Reused in B0
==========================

The partitions below are taken unchanged from A0 into B0, with their GDS,
LEF, Liberty, netlist and SPEF, at their A0 positions and orientations.

====================================================== ====================
Instances                                              Module
====================================================== ====================
``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3``     ``inversion_lane``
``u_analog``                                           ``analog_weights``
====================================================== ====================

12 North Edge in B0
===================

12.1 Edge and Strip
-------------------

In B0 the north edge of the block lies at y = 608.161 µm above the south
edge, against 640.170 µm in A0. The beam-management DSP takes the strip
between the two, which spans the full width of 205.848 µm and is 32.009 µm
high. This is 5% of the A0 height (32.0085 µm) to within 1 nm. The west,
east and south edges and every pin on them stay as in A0, as listed in
section 10.

12.2 North Pins
---------------

The north edge carries only the beam request interface of Interface,
section 1, in the ``clk`` domain. Each pin is an M5 rectangle 0.024 µm wide
that reaches 0.300 µm into the block, from y = 607.861 to 608.161 µm. The
pins stand at a pitch of 0.336 µm over the central channel between the lane
columns, from x = 96.816 to 108.672 µm. Their x positions, order and layer
are those of A0, where they end at y = 640.170 µm.

A budget is the maximum external delay that the func SDC sets, counted from
the mean arrival of ``clk`` at the block's port registers, in a period of
1,017.25 ps. The neighbour must therefore deliver ``beam_valid`` and
``beam_data`` at the pins within 460 ps of that edge, and its path from the
``beam_ready`` pin to its own register may take at most 460 ps with setup
included. Every minimum external delay is 0. The inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver and ``beam_ready`` with a 10 fF load.

The north pins are listed below from west to east, as they stand in the B0
abstract. The x position is the centre of the pin. The table is generated
by ``scripts/north_pins.py`` from the B0 abstract and the func SDC.

================= === ======= ===== ========== ===========
Pin               Dir x (µm)  Layer Width (µm) Budget (ps)
================= === ======= ===== ========== ===========
``beam_valid``    in  97.020  M5    0.024      460
``beam_ready``    out 97.356  M5    0.024      460
``beam_data[0]``  in  97.692  M5    0.024      460
``beam_data[1]``  in  98.028  M5    0.024      460
``beam_data[2]``  in  98.364  M5    0.024      460
``beam_data[3]``  in  98.700  M5    0.024      460
``beam_data[4]``  in  99.036  M5    0.024      460
``beam_data[5]``  in  99.372  M5    0.024      460
``beam_data[6]``  in  99.708  M5    0.024      460
``beam_data[7]``  in  100.044 M5    0.024      460
``beam_data[8]``  in  100.380 M5    0.024      460
``beam_data[9]``  in  100.716 M5    0.024      460
``beam_data[10]`` in  101.052 M5    0.024      460
``beam_data[11]`` in  101.388 M5    0.024      460
``beam_data[12]`` in  101.724 M5    0.024      460
``beam_data[13]`` in  102.060 M5    0.024      460
``beam_data[14]`` in  102.396 M5    0.024      460
``beam_data[15]`` in  102.732 M5    0.024      460
``beam_data[16]`` in  103.068 M5    0.024      460
``beam_data[17]`` in  103.404 M5    0.024      460
``beam_data[18]`` in  103.740 M5    0.024      460
``beam_data[19]`` in  104.076 M5    0.024      460
``beam_data[20]`` in  104.412 M5    0.024      460
``beam_data[21]`` in  104.748 M5    0.024      460
``beam_data[22]`` in  105.084 M5    0.024      460
``beam_data[23]`` in  105.420 M5    0.024      460
``beam_data[24]`` in  105.756 M5    0.024      460
``beam_data[25]`` in  106.092 M5    0.024      460
``beam_data[26]`` in  106.428 M5    0.024      460
``beam_data[27]`` in  106.764 M5    0.024      460
``beam_data[28]`` in  107.100 M5    0.024      460
``beam_data[29]`` in  107.436 M5    0.024      460
``beam_data[30]`` in  107.772 M5    0.024      460
``beam_data[31]`` in  108.108 M5    0.024      460
================= === ======= ===== ========== ===========

12.3 Routing Over the Block
---------------------------

The neighbour may route nothing over the block. Each layer is used inside
the B0 outline as listed below, and the B0 abstract obstructs M1 to M9 over
the whole outline except at the signal pins and in the keep-out.

========= ================================================================
Layer     Use inside the outline
========= ================================================================
M1        standard-cell rails and cell pins
M2        rails and signals of every level
M3, M4    signals of every level
M5, M6    signals and grid straps of every level, with the north and south
          pins on M5
M7        the top's signals and straps, its only signal layer over the
          partitions
M8, M9    the power mesh over the whole outline, with the supply pins on M9
========= ================================================================

The neighbour reaches each north pin on M5 from the north. The block has
no shape on any layer north of y = 608.161 µm, and its highest row of bump
pads ends at y = 598 µm, so the neighbour may use every layer in the
strip.

12.4 Keep-out
-------------

B0 does not move the keep-out of the chip's PVT monitor. It stays the
20 x 20 µm square from (0, 0) to (20, 20) µm at the south-west corner, 588 µm
south of the B0 north edge, and is described in section 8.1.

12.5 Check of the B0 Views
--------------------------

``scripts/check_b0_gds.py`` compares the B0 hand-off views with those of A0.
It fails on any difference other than the lower north edge, on a keep-out
that is not free, and on a view that it cannot read. Its checks are listed
below.

========================= ==================================================
Item                      Rule
========================= ==================================================
North edge                B0 is lower by 5% of the A0 height, within
                          0.01 µm, and as wide as A0
West, east and south pins same rectangles, layers and directions in the two
                          abstracts
North pins                same x, layer and direction, lowered by the strip
                          onto the B0 edge, in the same order
Supply pins               same rectangles in the two abstracts
Keep-out                  M1 to M5 free in each abstract, no shape below M6
                          in each stream, the same placement blockage in
                          both streams
Partitions                each partition's structure in each stream holds
                          exactly the shapes and references of its own
                          stream, and each instance keeps its A0 position
                          and orientation
========================= ==================================================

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

The following views are handed over for each revision, from the signed-off
databases. ``make -f flow/flow.mk LEVEL=bfw_top LEVEL_MK=flow/top/top.mk
REVISION=A0 handoff`` writes them to ``build/handoff/bfw_top_A0`` (and B0
likewise).

============== ================ ================================================
View           Format           Content
============== ================ ================================================
Layout         GDS              the top with the five partitions merged in
Abstract       LEF              outline, pins with layers, obstructions on
                                every layer that the layout uses
Timing model   Liberty          one file for each corner, SS, TT and FF, from
                                the routed layout with extracted parasitics,
                                in functional mode
Netlist        Verilog          the top, and each partition once, after scan
                                stitching, with the partitions and SRAMs as
                                instances
Parasitics     SPEF             the top and each partition, from one set of
                                RC rules for every corner
Constraints    SDC              func and shift for the top, and each
                                partition's own
Pin order      text             the signal pins of each edge in order, with
                                coordinates and layer
============== ================ ================================================

The SRAM macros have a typical Liberty view only, so timing figures that
involve them are estimates. The timing model is written from an SDC without
a driving cell on the clock ports, so that the chip's clock buffers are not
counted twice.

3 Pins and Outline
==================

The edge of each port is given in Interface, section 1, and the coordinates
and layers of each pin are in the LEF of each revision. The first outline
and its derivation are in Specification, section 10. The outline is set again from the first synthesis and the first
routed area, so the LEF of the signed-off database is the reference.

4 Clocks and Resets
===================

``clk`` and ``aclk`` must come from one source. ``aclk`` is ``clk`` divided
by two, with its rising edges on every second rising edge of ``clk`` at the
block's pins. The block times the two clocks together as synchronous, so the
chip's clock tree must deliver them to the block with their rising edges
aligned. The Liberty model states the insertion delay behind each clock
port. Both clocks must run while either reset
is asserted and released, because the synchronizers and the synchronous
resets act on clock edges.

``rst_n`` and ``aresetn`` are asynchronous and active low. Either may be
asserted and released at any time, and either may be asserted alone. Each
must meet the minimum length of Specification, section 3.2. During scan,
``test_mode`` high makes both resets follow their pins.

5 Scan
======

The block has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``,
allocated as in Specification, section 5. Shift is set up as the mode table
of Specification, section 2 states. The chain lengths are listed with the
netlist of each revision. The eight reset synchronizer flops are outside the chains.

6 Keep-out and Power
====================

The keep-out for the chip's PVT monitor is described in Specification,
section 10.2. The block places no cells and routes nothing below M6 inside
it, and the LEF leaves M1 to M5 free there. M6 and above may cross it and
are shown as obstructions.

The block's power mesh runs on M8 and M9 and is fed at bump points on M9.
The IR-drop budget of each level is given in Specification, section 11, and
the chip's own drop up to the bumps is outside it.

7 Differences in B0
===================

B0 differs from A0 as follows.

==================== =============================================================
Item                 B0 against A0
==================== =============================================================
Outline              lower by a north strip of 5% of the A0 height, same width
North pins           same x positions, order and layers, on the new north edge
Other pins           same coordinates and layers
Keep-out             same coordinates
Partitions           same databases at the same positions, not rotated
Top                  implemented again from the same RTL
ID register          same value, since the RTL is the same
Views                new GDS, LEF, Liberty, netlist, SPEF and pin order for the
                     top, the same SDC
==================== =============================================================

8 Partitions Reused in B0
=========================

The partitions below are taken unchanged from A0 into B0, with their GDS,
LEF, Liberty, netlist and SPEF, at their A0 positions and orientations.

====================================================== ====================
Instances                                              Module
====================================================== ====================
``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3``     ``inversion_lane``
``u_analog``                                           ``analog_weights``
====================================================== ====================

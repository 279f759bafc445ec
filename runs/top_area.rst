Top Level Size
==============

1. Cause
--------

The first top-level RTL mapped to 31,469 ASAP7 cells with 7,736 flops,
against a planned 22,000 cells for the whole top and 11,000 for its own
logic. Over half of it was valid/ready slices: two per lane in each
direction on the spine, 137 bits each, every slice holding the bus twice
(main and skid register).

2. Fix
------

The estimates now travel on one shared spine bus with a one-hot lane select,
so the bus is registered once and fans out to the four lanes from the last
slice. The merge selects a lane first and registers once at the east edge.
The beam port became a slice without the extra queue, and duplicate copies
of the AXI command in the clk domain were removed.

3. Result
---------

The counts below are from Yosys with dfflibmap onto DFFHQNx1, SS corner.

======================== ========= ======== ===========
Top RTL                  Cells     Flops    INVx1
======================== ========= ======== ===========
Per-lane spine slices    30,839    7,736    2,581
Shared spine bus         11,527    2,731    1,136
======================== ========= ======== ===========

The beam latency fell from 10 to 9 cycles. The change alone made the
turnaround worse (50,256 to 57,812 cycles), because the old slices had hidden
part of the lane output fault described in the turnaround record.

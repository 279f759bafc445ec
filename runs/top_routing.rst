Top Routing
===========

The runs of this record take the RTL at 6930385 (the freeze) and the
partitions' final databases of ``runs/first_full_pass.rst``, and carry the
top in A0 and B0 from synthesis through detailed routing. Thread counts are
pinned: A0 at 8, B0 at 4.

1. Pin Access (DRT-0073)
------------------------

Every earlier detailed route of the top stopped in pin access::

   [ERROR DRT-0073] No access point for u_analog/beam_data[0] (analog_weights).
   [ERROR DRT-0073] No access point for u_lane0/cfg_lambda[0] (inversion_lane).
   [ERROR DRT-0073] No access point for u_lane2/cfg_lambda[0] (inversion_lane).

``pin_access`` alone takes about 4 s on the top's global-route database, and
the same error came back from a session that read only the technology and
cell LEFs, the two abstracts and the top's DEF. So each idea could be tried
in seconds:

=================================================== =========================================
Trial (pin access only)                             Result
=================================================== =========================================
u_lane0 moved by 0.048 to 0.576 um, or by -0.192 um the same three errors
power pins first in the abstracts                   the same three errors
first signal pin of each abstract moved to the end  the errors name cfg_lambda[10] and
                                                    beam_data[10], the new first pins
pin clearance 0.10 um (was 0.05)                    one error: u_analog/clk
pin clearance 0.15 um                               one error: u_analog/clk
0.10 um and u_analog 0.024 um higher                pin access complete, no error
=================================================== =========================================

The router names only the first pin of each unique instance that fails, so
the three errors never said which pins failed, and the east lanes were not
reached either: they share their unique instances with u_lane0 and u_lane2.
Two causes remained once that was seen:

- The router counts a blockage as wide metal, and the technology's spacing
  table wants 0.072 um between wide metal and any wire on M4 and M5. At
  0.05 um no access wire was legal beside any pin. ``flow/top/abstract.py``
  now clears 0.10 um around each pin.
- The analog partition's west pins (clk, rst_n, scan) are on M4, whose
  tracks run every 0.048 um from 0.012 um, in the partition as at the top.
  At y = 20.52 um they lay half a pitch off the top's tracks (the router
  warned ``DRT-0418 ... has no pins on routing grid``). The floorplan now
  moves each partition up or right by less than a pitch until every signal
  pin's centre is on a top track of its layer (analog at y = 20.544 um; the
  lanes' M5 pins were on track already).

Both revisions then passed pin access and routed (section 3).

2. Global Route With the New Abstracts
--------------------------------------

======== ================ ================ ========== =================
Run      setup WNS (ps)   TNS (ps)         hold (ps)  overflow
======== ================ ================ ========== =================
top-a0-3 -264.4           -98,835.6        -68.4      0
top-b0-3 -306.5           -70,946.5        -81.1      0
======== ================ ================ ========== =================

After the tree the flow read +0.4 ps setup and -33.4 ps hold in A0 with
placement parasitics; global routing costs about 265 ps. The worst paths
show why: clock wires that the tree builder drew straight across a
partition are routed around it, since the top may cross a partition only on
M7, which runs north-south. The tree builder clusters sinks by distance
and does not see the partitions::

   clkbuf_5_13_0_clk_regs (102.9, 174.4)  central channel
   wire3645               (102.8, 209.0)  repair buffer on the same branch
   clkbuf_leaf_3_clk_regs (2.5, 240.0)    west strip, across lane 2
      321.4  ^ clkbuf_leaf_3_clk_regs/Y   (A0, SS; the reset synchronizer's clock)

   delaybuf_7_clk (14.8, 222.5) -> delaybuf_8_clk (98.0, 220.1)
      200.6  ^ delaybuf_8_clk/Y            (B0, SS; the root's delay chain)

The top's own flops sit 1,188 in the west strip, 706 in the spine, 634 south
of and beside the analog partition, 126 in the east strip and 113 in the
central channel (B0 global route), so most leaf clusters lie in a strip that
only its two ends join to the rest.

A trial (top A0, folder ``bfw_top_ck``) put the clock and reset pins in the
middle of the spine's west end, with the estimate pins split around them,
and let the tree builder keep buffers off the partitions
(``-obstruction_aware``). It read -72.4 ps setup when placed (the main run
+16.1 ps) and -114.2 ps setup and -222.7 ps hold after the tree, before
repair (main run -100.6 and -169.5), with the partitions' flops 79 ps after
the top's registers. It was stopped at the tree and both changes were taken
back. The clock tree of the top needs a trunk that follows the spine and
the strips; that is open.

3. Detailed Route
-----------------

Both revisions routed with no violation left:

======== ===================================== ====================
Run      violations after iterations 0, 1, 2   elapsed
======== ===================================== ====================
top-a0-3 4,901 / 557 / 331, 0 after iteration 6 35:51 at 8 threads
top-b0-3 5,119 / 471 / 158, 0 after iteration 4 59:19 at 4 threads
======== ===================================== ====================

On the flow's extraction of the routed A0, before the ECO stage, setup read
-224.7 ps and hold -32.2 ps.

The first ECO run of A0 stopped with signal 11 in
``sta::Properties::getProperty``: the delay-cell loop read path objects
that an earlier edit of the same loop had left stale. The loop now reads
every figure before it edits.

The ECO stage then ran with that fix. In A0 its sizing took setup from
-224.7 to -52.8 ps and its hold repair left -30.5 ps (flow's timing, SS and
FF on its own extraction); the new cells routed with no violation. The
final database (``finish.tcl``, 18,285 cells, 5.3% SLVT) reads -74.4 ps
setup, -2,886.3 ps TNS and -44.0 ps hold on the final extraction. The B0
ECO stage was stopped in its detailed route, before it finished.

4. Analog Partition: Useful Skew
--------------------------------

The analog partition's one sign-off miss (setup -14.0 ps at SS, elem_ready
into the enable of the clock gate of output slot 5) comes from that gate's
clock pin, which is 160 ps ahead of the mean arrival that the port budget
counts from. A trial on the final database put one buffer ahead of that
clock pin: BUFx2_ASAP7_75t_R gave the path 28 ps by the flow's timing
(+2.2 to +30.2 ps), with worst hold -4.6 ps before repair. The ECO stage now
does so for the pins in ECO_SKEW_PINS. Rerun from the routed database, it
inserted 505 hold cells and the buffer, routed with no violation, and the
flow read +18.0 ps setup and +10.0 ps hold (run analog-8). The first rerun
was lost: the ECO script was edited while the run read it, and the tool
stopped on ``invalid command name "ute"``. On the rebuilt partition,
``signoff run --only slack`` passes every item: setup +1.1 ps at SS (now on
g_slot[1]), hold +8.7 ps at FF::

   setup/func/SS pass 0.001091 ns (at least 0), elem_ready to u_output.g_slot[1].u_gate.u_icg/ENA
   hold/func/FF pass 0.008693 ns (at least 0), u_combine.gain_product_q[29]$_DFF_P_/QN to u_output.backlog[77]$_DFF_P_/D

Its pending row is removed. The whole sign-off run of the rebuilt partition
has not been made.

5. Not Done
-----------

- Sign-off runs of the top (A0 and B0), flat timing, the top's scan flush
  and the B0 GDS comparison: not run. The A0 GDS was streamed with the
  partitions' GDS merged (``gds.py``, 240 MB); B0 has none.
- The top's clock tree across the strips (section 2).
- The lane's hold and scan-enable slew misses (``signoff/pending``); the
  scan-enable net is one BUFx5 driving 98 loads (104 fF), found on the final
  database.

``scripts/check_floorplan.py`` on the A0 final database passed all 12 of its
checks (18,285 cells, 5.3% SLVT, widest plain channel 11.86 um, 4 top
chains and 20 partition chains connected, keep-out clean, routing on M7 at
most).

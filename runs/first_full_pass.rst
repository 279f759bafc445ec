First Full Pass
===============

1. Runs
-------

Every level was taken from its RTL at 6930385 through the project's flow
(``make lane-finish``, ``make analog-finish`` and the top in A0 and B0), on
pinned thread counts. The table gives each stage that decided something. The
flow's own figures are at SS with placement or global-route parasitics, and
at SS and FF with the flow's extraction from routing on.

=============================== ============== ============== ==============
Stage                           analog         lane           top A0
=============================== ============== ============== ==============
placed, setup / hold (ps)       +111.6 / +10.3 +0.3 / +12.2   -14.3 / +20.2
tree and repair, setup / hold   -14.0 / -45.7  +0.5 / +1.6    +0.9 / +3.6
global route, setup / hold      -5.4 / -57.1   +0.2 / +5.0    -121.8 / -137.2
utilization after repair        47.9%          54.2%          6.5% (top)
=============================== ============== ============== ==============

The top's placed and tree figures come from the A0 run before the change of
abstracts in section 4, and its global-route figures from the run after it,
whose placed and tree reports were overwritten by a later trial. B0 at
global route read -119.8 ps setup and -67.3 ps hold.

2. Analog Partition: Port Hold and the ECO Stage
------------------------------------------------

The route stage's hold repair left the elem_ready capture flop short, and
detailed routing made it worse::

   Endpoint: u_output.ready_q$_DFF_P_ ... Corner: ss
            -57.1   slack (VIOLATED)        (global route)
            -51.2   slack (VIOLATED)        (routed, flow extraction)

The port buffer that drives the flop also drives the setup-critical enables
of the output clock gates, and repair_timing offered no buffer there. Two
changes followed. The route stage lets the delay cells (HB*) into its hold
repair, as the tree stage already did. A scripted ECO stage
(``flow/scripts/eco.tcl``, after its own extraction in
``flow/scripts/extract.tcl``) now runs on every routed database. It upsizes
the drivers of clock nets whose pins see more than 60 ps at SS, repairs
setup by sizing, repairs hold with delay cells to a 10 ps margin, places only
the new and resized cells, and routes again.

On the analog partition the ECO upsized two leaf clock buffers (BUFx8 to
BUFx12), inserted 177 hold buffers, placed 408 new or resized cells and
routed to 0 violations. ``signoff run`` on the result then passed every
hold item and the clock slew at every corner, which had failed at 69.6 ps
before. Setup at SS still misses by 14.0 ps on one endpoint, elem_ready
into the enable of the clock gate of output slot 5, where the flow's own
extraction read +2.2 ps.

The ECO's detailed route rerouted the whole partition (13 minutes at four
threads, as long as the first route). A first attempt failed in
detailed placement, because locked filler cells left no room. The stage now
leaves filler out of the lock and passes a database with no edits through
without routing.

3. Inversion Lane: Detailed Routing Time
----------------------------------------

Global routing had no overflow (M3 53%, M2 36%, M4 11%). Detailed routing
at eight threads took about 32 minutes for its first iteration and left
19,682 violations, then 2,078 after the second, and ended clean after
about three hours in all (19 GB). Since an ECO edit would route the lane again for as long,
``ECO_REPAIR = 0`` passes the lane's routed database through the ECO stage
untouched, and its misses stand open.

4. Top: Scan Ports, Tree Balance and Abstracts
----------------------------------------------

The first placement of A0 missed setup by 556.7 ps on scan_en, whose buffer
tree runs over the whole die and into every partition. The scan ports only
switch in shift, where the shift mode times them at 10 ns, and sign-off
holds scan_en low in the functional mode. The flow's branch of the
functional SDC now times their hold alone (``set_false_path -setup`` from
scan_en and scan_in, to scan_out), which brought placement to -14.3 ps.

The partitions' timing views carry their own tree as max_clock_tree_path
(324.2 ps rise at SS for the lane). The tree builder gave the register tree
19 root delay buffers and overshot: the top's registers came 900 ps after
the source against about 668 ps for the lanes' flops. aclk, which has a port
of its own, got no delay at all, so every crossing with clk was 700 ps out.
``flow/scripts/balance.tcl`` now takes root delay buffers out until the
registers meet the partitions' flops, and puts buffers at the aclk root
until its registers meet those of clk. In the A0 run before the change of
abstracts below no buffer had to go (registers 858.9 ps, partition flops
869.8 ps) and aclk took 30 buffers (823.4 ps).

Detailed routing of the first A0 stopped with DRT-0073 (no access point
for u_analog/clk): the raw abstract blocked every metal layer over the
pins. ``flow/top/abstract.py`` now blocks M1 to M6 over the whole partition
less each signal pin and 0.05 um around it, so every pin is reached along its
own layer from outside. The abstract so no longer depends on how far the
partition's own routing has come, and the top was laid out from the lane's
global-route database while the lane was still in detailed routing. Those
lane timing views are estimates, and the views are written again from the
final lane before sign-off.

B0's power grid stopped with PDN-0179: its upper lanes end 17 nm below the
core's top edge less the partitions' 1 um halo, a channel that no strap
fits. B0 now gives the partitions a 1.1 um halo.

The next A0 and B0 runs stopped with DRT-0073 again, now on three pins::

   [ERROR DRT-0073] No access point for u_analog/beam_data[0] (analog_weights).
   [ERROR DRT-0073] No access point for u_lane0/cfg_lambda[0] (inversion_lane).
   [ERROR DRT-0073] No access point for u_lane2/cfg_lambda[0] (inversion_lane).

Routing was split into a global-route stage and a detailed-route stage, so
that the router could be tried again from the global-route database, and
``flow/top/refresh_abstracts.py`` takes new obstructions into a top database
whose partition pins and sizes are unchanged. Openings on the layers next to
each pin changed nothing. A clearance of 0.10 um, which merges the openings
along the lane's pin edge, cleared the analog pin but not the two lane pins,
and with those three pins taken off their nets the router named the next
one, beam_data[10] (trial runs, not kept). The router so names the first
pin of each instance class that it cannot reach, and every class that fails
lies in the west column, at x = 16.896 um, while the lanes at 108.672 um are
reached. Both columns put the pins on M5 tracks (0.048 um), but they differ
by 0.048 um modulo 0.144 um, the common multiple of the M5 pitch and the
0.036 um grids. A run of A0 from synthesis with every partition at the east
column's offset (0.384 um past a multiple of 0.576 um) stopped on the same
three pins, so the offset is not the cause and the floorplan went back to
the 0.192 um grid. The cause is open. What the west column has and the east
column lacks is the dense top logic of the spine's west half beside the
lanes' pin edges, and the analog partition below.

5. Partition Sign-off Runs
--------------------------

The table gives the whole ``signoff run`` of each partition on its final
database, with the figures recorded in ``runs/signoff.csv``.

================== ======================== ===============================================
Level              Passed                   Failed, with figure
================== ======================== ===============================================
analog_weights     25 checks, DRC and LVS   slack: setup -14.0 ps at SS on 1 endpoint
                   among them, 25.7 mW
inversion_lane     25 checks, DRC and LVS   slack: hold -14.0 ps at FF on 9 SRAM write-data
                   among them, 24.8 mW      pins; electrical: 401 ps slew on 72 scan-enable
                                            pins (limit 320)
================== ======================== ===============================================

The lane's setup passes with +33.1 ps, where the flow's own extraction read
+14.3 ps. Its flow report also showed -21.7 ps of hold from scan_en to the
scan-enable pins, a path that exists only while the flow leaves scan_en
free; sign-off holds scan_en in both modes and does not time it.

6. Top at Global Route
----------------------

Both revisions route globally with no overflow. At global route the
register tree spreads by about 250 ps at FF, and the flow's estimate reads
-121.8 ps setup and -137.2 ps hold in A0 (-119.8 ps and -67.3 ps in B0)::

   Endpoint: u_pc_merge.u_pc_port.skid_data[56]$_DFFE_PP_ ... Corner: ff
    588.7  clock network delay (propagated)     (launch, the mean)
    841.2  clock network delay (propagated)     (capture)
   -124.0  slack (VIOLATED)

After the tree the same flops were about 100 ps from the mean at FF. The
tree builder balances the gated branches coarsely, and the global-route
parasitics of the long branches add to it. ``signoff run --early`` passes on
both global-route databases (constraints, exceptions, taps), and the
floorplan check passes on both, B0 against A0 included.

7. Own Checks
-------------

=========================================== ================================ =========
Check                                       Result                           Input
=========================================== ================================ =========
``scripts/check_floorplan.py``              every item passes                lane and analog ``6_final.odb``, A0 and B0 global route
``scripts/scan_flush.sh inversion_lane``    4 of 4 chains (2,316, 2,316,     lane ``6_final.v``
                                            2,316, 2,313 flops)
``scripts/scan_flush.sh analog_weights``    4 of 4 chains (815 flops each)   analog ``6_final.v``
``scripts/scan_flush.sh --break 1``         fails, chain 1 never repeats     analog ``6_final.v``
                                            its input
``scripts/flat_timing.sh``                  not run: no top netlist          
``scripts/check_b0_gds.py``                 not run: no top GDS              
=========================================== ================================ =========

The flat timing script and the B0 GDS comparison were tried on stand-ins
only: flat timing with the analog partition as the top (its routed netlist
and parasitics, where it found the same elem_ready paths as sign-off), and
the GDS comparison on small streams made for it, where a shape moved by
0.1 um, a via cell of the same name, a partition moved or rotated and a
strip of 4% each failed it. In shift mode OpenSTA passes no rising edge
through the kit's clock gate while scan_en is held by case analysis, so the
flat timing leaves scan_en free in shift.

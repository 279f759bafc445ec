Top Clock Trunk, Power Grid and First Sign-off
==============================================

The runs of this record take the RTL at 6930385 (the freeze), the
partitions' final databases (the analog partition as rebuilt by its ECO
stage in ``runs/top_routing.rst``) and the top's placements of that record,
which did not change. Thread counts are pinned: 6 or 7 for the top's flow,
4 for the first A0 sign-off run.

1. First Sign-off Run of A0
---------------------------

``signoff run signoff/bfw_top.toml -j 4`` on the A0 final database of
``runs/top_routing.rst`` (the tree builder's own tree) failed these checks;
bench, coverage, mutants, equivalence, gate simulation, crossings, power,
grid, routing, placement, macros and the SDC checks passed::

   FAIL  structure    4 of 7 items passed
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: ... u_lane2 (inversion_lane) is not at its place in the GDS
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 79 pins over; worst clkbuf_leaf_3_clk_regs/A 0.4987 ns, place2788/A 0.4225 ns
   FAIL  slack        29 of 39 items passed
         fail setup/func/SS: -0.40728 ns, scan_in[13] to u_lane3/scan_in[1]; 583 of 6306 endpoints miss
         fail hold/func/FF: -0.000646 ns, u_analog/elem_data[62] to elem_data[62]$_DFFE_PP_/D
         fail output_hold/func/FF: -0.003411 ns, elem_valid$_SDFFE_PN0P_/QN to elem_valid
         fail removal/shift/SS: -0.25746 ns, rst_n to u_rst.u_clk_sync.stage1$_DFF_PN0_/RESETN
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk: 0.1044 ns (at most 0.050863); 191 of 953 port registers over
         fail slew/func/TT: 213.88 ps (at most 60), u_beam_path.u_elem_port.skid_data[1]$_DFFE_PP_/CLK
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 8.5696 % (at most 2), 60 mV at clkbuf_5_1_0_clk_regs (73.062, 115.83)
         fail drop/VSS: 10.306 % (at most 2), 72.1 mV at clkbuf_5_1_0_clk_regs (73.062, 116.1)

Each has its cause and fix below. The run's DRC had not finished when the
database was replaced, and its figures are not kept.

2. Causes and Fixes
-------------------

The table gives each miss, its cause and what changed.

================= ============================================ ==========================================
Miss              Cause                                        Fix
================= ============================================ ==========================================
lvs gds/cells     ``gds.py`` named the partition abstracts by  full paths, and a missing LEF stops the
                  relative paths, which KLayout resolves from  stream
                  the DEF's folder and skipped without a
                  word. The FS lanes had no size, so their
                  GDS placement was 229.5 um too low
structure         AXI address bits [1:0] unread and bit 0 of   ``[[allow]]`` entries with the
                  every response constant, as the              specification's reason; the beam_data
                  specification states                         entry belongs to the analog partition
ir                pdngen trims each strap back to its last     partition halo above and below 0.54 um,
                  rail. With a 1 um halo the first row beside  the placement halo
                  a partition kept only the ends of its rails
                  (rail 115.83 um, VDD strap from 116.347 um)
clock slew, port  the tree builder's wires across partitions   clock trunk (section 3)
skew, setup
setup scan_in     the lanes' timing views keep the arc from    setup false path from ``scan_in`` in
                  scan_in to their first scan flop, which the  func, with its reason; shift times it
                  case analysis of scan_en cannot reach        at 10 ns
removal (shift)   rst_n timed as an ordinary input in shift    both resets held high in shift by case
                                                               analysis, as the specification states
data slew         routed wires longer than the placement's     ``repair_design`` in the ECO stage
                  estimate, and no slew repair after routing
hold, output hold under 4 ps at FF on the sign-off extraction  the ECO stage's 10 ps margin on the
                                                               new databases
================= ============================================ ==========================================

3. Clock Trunk
--------------

The tree builder clusters sinks by distance. The top's registers sit in a
west strip, the spine, a middle channel, an east strip and south of the
analog partition, and the builder's branches crossed lanes to join them;
the top may cross a partition only on M7, so global routing detoured them
(up to 321 ps on one leaf wire, ``runs/top_routing.rst``).
``flow/scripts/trunk.tcl`` builds each clock port's distribution by hand
and leaves the local trees to the builder:

- Each register belongs to the first rectangle free of partitions that holds
  it (west, east, spine, north, middle, upper, channel, beside, south).
- A root buffer at the port, and chains of BUFx12 repeaters at most 60 um
  apart along the centre lines of the west strip, the spine and the south
  channel, with junctions where they meet the middle channel and the east
  strip. Only the junctions that some load needs are built (27 cells).
- A tap (BUFx8) at the mean place of each region's registers, fed from the
  nearest junction that an L-shaped wire reaches without crossing a
  partition; each partition's clock pin hangs on such a junction as well.
- ``clock_tree_synthesis -clk_nets`` on the taps' nets.
- Delay cells (BUFx4) ahead of each tap and partition pin until every group
  meets the latest at SS, the partitions counted with the insertion delay
  of their slow view. Each round measures a cell's delay again.

A0 gave eight taps (clk: west 719 registers, spine 886, middle 202,
channel 209, south 325, east 252; aclk: west 86, channel 88). The first
trial padded with a fixed 20 ps guess and overshot (latest 936 ps); with
the measured delay the groups met within 24 ps at 801 ps in A0 (188 delay
cells) and 815 ps in B0 (203 cells).

The table compares the flow's figures on the same placements (setup and
hold in ps, SS and FF, placement parasitics after the tree, global-route
parasitics after the route stage's repair).

============================== ================== ==================
Stage                          A0                 B0
============================== ================== ==================
tree before repair, builder    -100.6 / -169.5    not recorded
tree before repair, trunk      -81.4 / -116.2     -297.9 / -84.0
global route, builder          -264.4 / -68.4     -306.5 / -81.1
global route, trunk            +2.2 / +5.0        -31.2 / +2.1
============================== ================== ==================

The B0 figure before repair is one data path (u_regs.memory_addr to
reply_rdata) that the tree stage's repair fixes; B0 read -281.1 ps on it
when placed, as before.

4. Power Grid Halo
------------------

The first A0 sign-off run put its worst static drop on the rows just above
the analog partition. ``pdngen`` trims a strap back to the last rail of its
net, and the partition halo of the grid (1 um) was wider than the placement
halo (0.54 um), so the first row's rails met no strap. On the 3_pdn
database of the same floorplan::

   rail VDD M2 at 115.83 um, VSS M2 at 116.10 um (first row above u_analog)
   halo 1.0 um:   VDD M5 strap from 116.347 um, VSS M5 strap from 116.617 um
   halo 0.54 um:  VDD M5 strap from 115.807 um, VSS M5 strap from 116.077 um

The grid's halo above and below each partition is now 0.54 um; B0's upper
lanes keep 1.1 um at the north edge. The next sign-off runs still found one
rail short at that boundary, the row next to the lower lanes' top edge in
A0 and the upper lanes' bottom edge in B0, where the trunk's delay cells
for the partition pins stand (section 5). In A0 that rail lies exactly on
the halo's edge (356.4 + 0.54 um) and is left out::

   rail VSS M2 at 356.94 um (first row above u_lane2), next VSS rail 357.48 um
   VSS M5 straps from 357.457 um, VDD M5 straps from 357.187 um

A grid halo a little under the placement halo (0.50 um) would take in that
rail too; it is not run.

5. Sign-off Runs on the Trunk
-----------------------------

Both revisions were run again from the power grid (the placement did not
change) through routing (0 violations after 6 iterations in A0, 40 min at
7 threads; B0 51 min), the ECO stage and the stream. The flow's figures
(SS and FF, own extraction) and the whole sign-off runs:

=========================== ============================ ============================
Figure                      A0                           B0
=========================== ============================ ============================
routed, before the ECO      -56.4 / -0.9 ps              -90.2 / -4.9 ps
ECO (sizing, 124 / 191      +0.5 ps setup before its     -18.2 ps setup before its
hold cells, 21 / 16 slew    reroute                      reroute
buffers)
final, flow extraction      -40.6 / +5.5 ps              -89.5 / +9.0 ps
sign-off setup (SS)         -40.6 ps, 5 endpoints        -89.5 ps, 15 endpoints
sign-off hold, clocks       pass; one clock pin 80 ps    pass
                            at TT (limit 60)
sign-off slew               10 pins, worst 369 ps        3 pins, worst 535 ps
sign-off IR drop            VSS 2.80% at (50.6, 356.9)   VSS 2.27% at (51.8, 375.8)
=========================== ============================ ============================

The setup misses are one register read path, u_regs.memory_addr to
reply_rdata, whose long wires the ECO's reroute made longer than its
estimate; weak repeaters (BUFx2 driving 36 fF) remain on it. A second ECO
pass on the routed database, with buffering, is the next step and was not
run. The port-register skew check, which failed on 191 of 953 registers
with the tree builder's tree, passes in both revisions.

The crossing check took ``scan_in`` as asynchronous once its setup was no
longer timed in func, and failed on the 20 partition scan inputs; the
configuration now lists them (scheme ``other``), and ``signoff run --only
crossings`` on the same databases passes.

Own checks on both final databases: ``scripts/check_floorplan.py`` passes
all its checks (A0 15,230 cells, 5.0% SLVT; B0 15,537 cells, 5.7% SLVT,
0 changes beyond the north edge against A0), and ``scripts/scan_flush.sh``
shifts all 24 chains (43,063 scan flops) in A0 and B0.

DRC passes in both revisions on the windows that the deck drew (273 of
1,365 in A0, 257 of 1,281 in B0; markers in 21 rules that the kit's own
cells break too are not judged), and LVS passes. ``scripts/check_b0_gds.py``
passes its 12 checks: B0 is A0 less a 32.009 um north strip (5% of A0 is
32.008 um), and each partition's layout is the same in both streams.

6. Flat Timing
--------------

``scripts/flat_timing.sh`` links the top's final netlist and parasitics with
each partition's own (four lanes, one analog partition) and times them flat
in sta. A0 (851 s)::

   corner mode    setup_wns  setup_tns   hold_wns   hold_tns unconstrained  result
   ss     func       -40.57     -70.46     -28.09    -311.84             0  FAIL
   ss     shift     4551.36       0.00     -25.02    -220.20             0  FAIL
   ff     func       196.68       0.00     -15.14    -514.23             0  FAIL
   ff     shift     5806.10       0.00     -15.15    -514.65             0  FAIL

Setup is the register read path of section 5. The hold misses are port
paths (elem_ready to elem_data[107], -28.1 ps at SS; scan_in[21] and
pc_ready at FF) and the lanes' SRAM write data (-14.0 ps, as in the lane's
own run). Flat, the port budgets count from the mean arrival of every
register, the partitions' included: 680 ps against the top's 820 ps at the
capturing flop, so the port hold paths start early. Hierarchically, where
the partitions are timed by their views, hold passes. The trunk balances
the top's registers against each partition's latest flop (the view's
max_clock_tree_path), not its mean, which is where the two means part.

B0 (837 s) reads the same picture::

   corner mode    setup_wns  setup_tns   hold_wns   hold_tns unconstrained  result
   ss     func       -89.51    -733.45     -21.45    -421.97             0  FAIL
   ss     shift     4654.00       0.00     -18.47    -302.63             0  FAIL
   ff     func       180.04       0.00     -13.84    -431.73             0  FAIL
   ff     shift     5782.84       0.00     -13.84    -448.87             0  FAIL

7. Hand-off Views
-----------------

``make ... REVISION=A0 handoff`` and the same for B0 wrote the abstract, pin
list (640 signal pins), Liberty at SS, TT and FF, netlists, SPEF, SDC and
GDS of both revisions from these final databases. They are built files and
are not committed.

Analog Weight Partition, First Sign-off Run
===========================================

1. Run
------

The analog partition was taken through the clock tree, routing, fill and
GDS by the project's flow, and ``signoff run signoff/analog_weights.toml``
was run on the result (RTL at a550ee7, out folder
``build/so_analog_full``). It ended::

   SIGNOFF FAIL analog_weights (not signed off): 24 passed;
   failed: structure, slack, clocks, record

Equivalence, RTL comparison, crossings, gate simulation from random starts,
the bench, coverage, mutants, placement, routing, grid, static IR drop, DRC
and LVS passed. Power on the workload is 25.7 mW.

2. Misses
---------

The table lists each failed item with its figure.

=========================== ============== ==================================================
Item                        Figure         Path or cause
=========================== ============== ==================================================
structure, unread_input     10 inputs      beam_data[31:22], reserved and ignored
slack, setup func SS        -5.3 ps        elem_ready into the output clock gate enables
slack, hold func FF         -13.7 ps       elem_ready to u_output.ready_q
slack, hold func TT         -6.3 ps        same path
clocks, slew TT             69.6 ps        2 of 3,260 clock pins behind one clock gate (limit 60)
record                                     no recorded run yet
=========================== ============== ==================================================

3. Cause and Next Step
----------------------

Every timing miss starts at elem_ready, the one input that must act on the
output register in its own cycle (a registered ready would repeat or drop a
beat). The partition budget gives it 610 ps of the period, and its flops sit
59 ps after the mean clock arrival that the budget counts from, so the same
pin is short for setup into the clock gate enables and for hold into its own
capture flop. The unread inputs are now listed under ``[[allow]]`` with
their reason. The remaining misses stand in ``signoff/pending`` until an ECO
stage on the routed database (a hold buffer on the capture flop, a larger
driver on the gate enables and on the two clock pins) or a smaller budget
for elem_ready at the top is run. No ECO was run in this pass.

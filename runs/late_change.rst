Repeatable Stages and the Input-Buffer Late Change
==================================================

This record covers two pieces of work on the released top. First, why two
clean runs of one commit gave different databases, and the flow change
that makes the stages repeat (3997864). Second, the late change that puts
an input buffer at each port of ``bfw_top`` whose first pin inside goes
over its slew limit with 300 ps at the port, made as an ECO on the frozen
final databases (``eco/``), with its own sign-off configuration and
checks. Release 1.1, one uninterrupted ``make signoff`` with the ECO in
it, was not run in this session; section 6 says what stands in for it.

Figures name their run. "Release 1.0" is the run of Release 1.0: One Make
Signoff From an Empty Build (380a10a), whose build folder was kept and
whose databases were the start of every trial below.

1. Where two runs part
----------------------

Two runs of the top's clock-tree stage (``cts.tcl``) from release 1.0's
``4_place.odb`` at six threads, in folders of their own, gave two
different ``5_cts.odb`` files. A DEF of each differs in two lines::

    - trunk_aclk_cw_1 BUFx12_ASAP7_75t_L + PLACED ( 7992 203040 ) FN ;
    - trunk_aclk_cw_2 BUFx12_ASAP7_75t_L + PLACED ( 7992 162000 ) N ;

against ``N`` and ``FN`` in the other run. The two cells are the first two
buffers of the aclk trunk, one above the other on the west strip, driving
one another. The same pair differs between release 1.0 and the second
clean run (Second Make Signoff From an Empty Build), whose ``4_place.odb``
files are equal to the checksum, and the stage's logs of the two runs are
equal line for line.

To find the step, a copy of ``cts.tcl`` wrote every cell's name, master,
place and orientation after each step. Four runs of it matched after the
tree, the trunk balance, the clock-net repair, the first legal placement,
setup repair, design repair, hold repair and the second legal placement.
After ``optimize_mirroring`` one run of the four had the pair's
orientations swapped. Of ten runs of the stage in all, five gave one
outcome and five the other: two of two with address-space randomization
off (``setarch -R``) differed as well, and two runs at one thread agreed.

A database written just before ``optimize_mirroring`` was then mirrored in
a fresh session: twelve of twelve runs (six at six threads, six at one)
gave the same orientations, those of release 1.0. The step's result
depends on the session that ran it, not on the database. The tool's
source is not on this machine, so the mechanism was not read; a reading
that fits every run is that the step visits cells of equal gain in an
order that follows where the session put its objects in memory, which the
tree's and repair's threads make differ between runs.

The lane's stages were run twice from synthesis at eight threads, in
clones of 380a10a. Synthesis, floorplan, grid, global placement, scan
stitching and placement gave release 1.0's databases to the checksum in
both runs. The clock-tree stage gave release 1.0's ``5_cts.odb`` in one run;
in the other one flop (``u_rsqrt.mantissa[3][11]``, an ``SDFHx1``) was
``FS`` where release 1.0 has ``S``, the same step's doing. The run that
matched went on through global routing and gave release 1.0's
``6_0_global_route.odb`` to the checksum. The partitions' detailed routes
and ECO rounds were already seen to repeat to the last digit between
release 1.0 and the second clean run, whose clock-tree databases were
equal.

This accounts for the lane's two sets of figures in the clean runs
(+15.0 / +1.1 ps and +16.1 / +2.3 ps) and for the top's, and for why the
analog partition repeated: its mirroring had no tie that the order could
break.

2. The flow change
------------------

``optimize_mirroring`` now runs in a session of its own
(``flow/scripts/mirror.tcl``), on the database of the last legal
placement: ``place.tcl`` writes ``4_3_legal.odb`` and ``cts.tcl``
``5_1_legal.odb``, and ``mirror.tcl`` mirrors, checks the placement,
connects the supplies and writes ``4_place.odb`` or ``5_cts.odb`` with the
stage's reports. No setting changed. Runs of the new stages from release
1.0's inputs, each in a folder of its own (the fifth A0 and fourth B0
clock-tree runs are those of the rebuilt tops of section 5):

==================== ====== ===================================== ==============
stage                runs   result                                release 1.0?
==================== ====== ===================================== ==============
lane placement       2      one checksum                          equal
lane clock tree      3      one checksum                          equal
analog placement     2      one checksum                          equal
analog clock tree    2      one checksum                          equal
A0 placement         1      ``df718994``                          equal
A0 clock tree        5      one checksum (``bc3ad585``)           equal
B0 placement         1      ``a88693bd``                          equal
B0 clock tree        4      one checksum (``0f96ca2a``)           differs
==================== ====== ===================================== ==============

B0's clock tree now gives the other orientation of the trunk pair, the one
of the second clean run (its ``5_cts.odb`` has the same checksum). B0's
frozen database therefore differs from release 1.0's from its clock tree
on, and the release run of section 6 is the first at this flow.

3. Inputs over their limit at 300 ps
------------------------------------

``scripts/input_slew.tcl`` times a final database at SS as the hand-off
views are written: the func SDC less its driving cells, and 300 ps at
every data input. It lists each input port with the worst of its first
pins inside, that pin's slew and limit, the Manhattan distance from the
port's pin, and what the port drives, and ends in ``INPUT SLEW PASS`` only
if no pin of the design is over its limit. On release 1.0's final
databases it failed, as it should, with three ports in each revision and
no other pin over its limit:

=============== ================== ================== ======== ======== ==============
port            first pin          cell               A0 slew  B0 slew  distance
                                                      (ps)     (ps)     A0 / B0 (um)
=============== ================== ================== ======== ======== ==============
``test_mode``   ``_13265_/A``      INVx1 (logic)      491.6    494.1    211.9 / 210.1
``pc_ready``    ``input173/A``     BUFx4 port buffer  332.3    325.2    72.0 / 66.6
``scan_in[22]`` ``hold4504/A``     BUFx2 hold buffer  324.1    323.2    69.3 / 67.5
                (B0: ``hold4554``)
=============== ================== ================== ======== ======== ==============

The limit of each is 320 ps, the cells' own. The third port was not known
before this run. Why each was left so:

- ``test_mode``: global placement's ``buffer_ports`` inserted 264 input
  buffers (``4_1_global_place.log``: "Inserted 264 BUFx4_ASAP7_75t_L
  input buffers") for the block's 273 data inputs. Eight of the nine left
  out drove nothing then: the four address bits that the block ignores
  (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``) and the scan inputs of
  the top's own four chains (``scan_in[23:20]``), which get their loads at
  scan stitching, after it; none of the eight has a port buffer in the
  final database. The ninth is ``test_mode``, the one input that the
  flow's func SDC holds constant (``set_case_analysis 0``).
  That the tool skips inputs held constant is read from these counts; its
  source was not read. No repair after it sees the net: a constant net has
  no timing, and with the SDC's BUFx4 driving cell its slew at the INVx1
  stays within the limit.
- ``pc_ready``: ``buffer_ports`` put ``input173`` at the port, and the
  timing-driven global placement, which moves port buffers like any other
  cell, pulled it 42 um west and 30 um north, into the spine beside its
  three loads. The repairs after it judge the port net with the SDC's
  BUFx4 driving cell, under which the pin's slew is within its limit.
- ``scan_in[22]``: scan stitching (``flow/scripts/scan_stitch.py``) puts
  each scan-in buffer at the chain's first flop, here 99 um from the pin,
  and global routing's hold repair put ``hold4504`` on the port net in
  between, 69 um from the pin.

The frozen flow is left as it is. A later re-implementation would fix all
three at their cause: buffer inputs held constant as well, keep port
buffers at their pins during global placement, put scan-in buffers at the
pin, and judge port nets at the hand-off slew.

4. The late change
------------------

``make eco-A0`` and ``make eco-B0`` run ``eco/input_buffers.sh``, which
starts from the frozen final database that ``make`` builds
(``build/bfw_top/6_final.odb``, ``build/bfw_top/B0/6_final.odb``) and its
extraction, and writes into a folder of its own (``build/bfw_top_eco``,
``build/bfw_top_eco/B0``). No flow script, setting, RTL or test changes.
``eco/input_buffers.tcl``:

- times the database as ``input_slew.tcl`` does and takes every input
  port with a load pin over its limit, by query; a pin over its limit that
  no port drives stops it;
- puts a buffer at the point of the core nearest each such port's pin and
  moves all the port's loads behind it; the port keeps its net
  (``insert_buffer -net`` left a net that a port drives unchanged);
- sizes it on the placement estimate: of BUFx2, BUFx3, BUFx4, BUFx6f,
  BUFx8 and BUFx12 (LVT, the port buffers' threshold), those whose loads
  see at most 100 ps at SS, and of those the one with the most setup
  slack through it (a larger one must gain more than 1 ps). If no size
  meets 100 ps, the chain is built again with a repeater more, evenly
  spaced on the line from the pin to the farthest load, each repeater
  sized the same way (up to four);
- takes filler out within 5 um of each new cell, locks every other cell,
  legalizes the new cells (``detailed_placement``), and refuses a new cell
  in a placement blockage (the keep-out);
- removes the wires of the port nets and routes them and the new nets
  incrementally (``global_route -start_incremental`` before the edit,
  ``-end_incremental`` after it, then ``detailed_route``), fills the gaps
  and writes ``6_eco.odb``.

The script then extracts ``6_eco.odb`` (``flow/scripts/extract.tcl``) and
runs the closure ECO's own judgement with no round left to edit
(``flow/scripts/clock_slew.tcl`` and ``flow/scripts/eco.tcl`` as round 1
of 0): setup at SS, hold at SS and FF, the boundary hold margin, slew and
capacitance, clock slew at TT and the router's markers. Anything but
"clean" fails it. ``flow/scripts/finish.tcl`` and ``gds.py`` then write
``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``.

On release 1.0's A0, the first size alone could not drive ``test_mode``'s
wire: a BUFx12 at the pin still left 300.0 ps at the INVx1 210 um away on
the placement estimate (BUFx2: 403.2 ps). With one repeater the two
BUFx6f stages read 96.5 and 93.0 ps.

5. Runs of the late change
--------------------------

The late change ran on three databases, each in a folder of its own:

- release 1.0's A0, twice, before and after the setup-slack rule of the
  sizing (first trial below);
- head's A0, rebuilt from release 1.0's ``4_place.odb`` with the flow of
  3997864 (section 2), whose final database equals release 1.0's;
- head's B0, rebuilt the same way, whose final database is new.

The first trial sized each buffer by slew alone and took a BUFx2 at
``pc_ready``, before the 72 um wire to ``input173``: the block's worst
setup path, ``pc_ready`` to ``pc_data[29]``, went from +19.7 to +5.7 ps in
the flow's timing. Its sign-off run failed on one item only:
``frozen.except`` named the new buffers, which break no kept item, and the
check fails an exception that matches no change; the configuration now
lists none. The run was stopped after that, while the IR drop checks ran
beside two other layouts, to keep the machine's memory for them. With
the setup-slack rule, BUFx6f was chosen at ``pc_ready`` and the path reads
+19.9 ps.

The run on head's A0 gave the same ``6_final.odb``, ``6_final.v`` and
``6_final.spef`` as the second run on release 1.0's A0, and a GDS equal
to it but for its time stamps (its records compared with the BGNLIB and
BGNSTR dates left out): the late change repeats, from a start that
repeats.

Each run:

================== ============== =============== ===============
figure             A0 (release    A0 (head)       B0 (head)
                   1.0, second)
================== ============== =============== ===============
ports found        3              3               3
cells added        4              4               4
filler taken out   7,760          7,760           7,669
nets routed again  7              7               7
judgement          clean          clean           clean
setup (flow, SS)   +19.9 ps       +19.9 ps        +30.1 ps
hold (flow)        +10.6 ps       +10.6 ps        +10.3 ps
time (4-5 threads) 31 min 48 s    28 min 42 s     25 min 16 s
================== ============== =============== ===============

The frozen databases read +19.7 / +10.5 ps (A0) and +30.1 / +10.3 ps (B0)
in the same timing. The cells and their places are in the integration
notes, section 2.1.

6. Sign-off
-----------

``signoff run --record`` of the late change's configuration
(``signoff/eco/bfw_top.toml``) and of head's frozen B0, each in a folder of
its own. A0's late change was signed off on the run on release 1.0's A0,
whose databases and GDS (but for its time stamps) the run on head's A0
repeats. The frozen A0 is release 1.0's database, signed off in Release
1.0: One Make Signoff From an Empty Build.

================= ============== ========= ======== ======= ======== =========
name              verdict        setup SS  hold     IR drop power    frozen
                                                    (VDD)            table
================= ============== ========= ======== ======= ======== =========
bfw_top_eco_A0    SIGNOFF PASS,  +19.4 ps  +10.6 ps 1.28%   132.2 mW 7 of 7
                  30 checks
bfw_top_B0 (head) SIGNOFF PASS,  +30.1 ps  +10.0 ps 1.28%   132.3 mW none
                  29 checks
bfw_top_eco_B0    SIGNOFF PASS,  +30.1 ps  +9.9 ps  1.28%   132.3 mW 7 of 7
                  30 checks
================= ============== ========= ======== ======= ======== =========

Checks not applicable in these runs: lock (the folder has no locked
limits beside it, so nothing was compared), antenna (the kit has none),
rebuilt (no view listed) and record (figures written, not compared);
frozen for the frozen B0, which has no start. In the repository, ``signoff
run signoff/eco/bfw_top.toml --only lock`` passes 2 of 2 items, the second
being that the configuration includes the locked ``bfw_top.limits.toml``.
That item is judged only for a configuration file that bears the limits'
name: under its first name, ``signoff/bfw_top_eco.toml``, the check had
the files item alone, so the file was moved to ``signoff/eco/bfw_top.toml``
after the runs above, which read it, with the same content, under its first
name. CI reads it with ``signoff validate``.

The ``[frozen]`` table's figures: 4 cells added, 0 removed, 0 resized, 0
moved, in both revisions, and ``nets_rerouted`` 20 (A0) and 23 (B0). The
change's own nets are seven: the three port nets and the four nets of the
new cells. A comparison of the nets' wires in the start and final DEF
that the check wrote finds the others: 13 (A0) and 16 (B0) clock nets of
the trunk taps (``trunk_*_tap_*_net`` and ``clknet_0_trunk_*``), all
routed on the nondefault rule ``CTS_NDR_3``; the buffers of the middle,
upper and spine taps stand about 100 um from any new cell.
In ``trunk_clk_tap_west_net`` of B0, the one read, the M3 segment at the
buffer's pin moved from x = 9.333 to 9.369 um and the other end from
y = 255.735 to 255.915 um, with the taper shapes redrawn. The detailed
router, run over the whole die for the changed nets, redrew them. It does
the same in the frozen flow's own ECO rounds: between release 1.0's A0
``6_eco_2.odb`` and ``6_eco_3.odb`` (round 3 added one clock buffer and
nothing else), 28 nets' wires differ, and the same 13 trunk-tap nets are
among them. So the redraw comes with every incremental detailed route on
these nets, not from the input buffers; why the router takes them was not
read. One trial of the late change on release 1.0's A0 marked every other
routed net (17,424) as fixed (``setWireType FIXED``) and do-not-touch
before the detailed route: the same 13 nets were redrawn all the same,
and the route took longer (55 violations after its first pass against 31,
and stubborn-tile passes to reach 0). The trial is not in the script.
What rewrites these nets, the router or a step around it, is the next
thing to read. Their cells, places and sinks
are unchanged (``clock_tree``: 0 changes), and the routed judgement and
the sign-off's clock and timing checks pass on the result, but the change
does not meet "no wire of another net moves". Restoring or locking those
wires around the route was not tried.

The first full runs of B0 at head failed size, equiv and gatesim, and
passed every other check: the folder rebuilt from ``4_place.odb`` had no
``1_synth.v``. Release 1.0's B0 synthesis netlist (the same commit's RTL
and synthesis, equal to the checksum between release 1.0 and the second
clean run) was copied in and both runs were made again in full.

7. Own checks on the late change
--------------------------------

On the late change's databases of head (A0 and B0):

================================ ================================================
check                            result
================================ ================================================
input slew, frozen A0 and B0     INPUT SLEW FAIL, 3 ports each (refused, as it
                                 must)
input slew, late change          INPUT SLEW PASS, 273 data inputs, no pin over
                                 its limit; closest A0 ``scan_in[21]`` 310.8 ps,
                                 B0 ``scan_in[20]`` 317.2 ps
floorplan A0                     12 of 12 (keep-out: 0 cells, 0 shapes; widest
                                 plain channel 11.86 um)
floorplan B0 against A0          13 of 13
scan flush                       A0 24 of 24 chains, B0 24 of 24
flat timing A0                   SS setup +19.40 ps, hold +15.98 ps; FF hold
                                 +8.39 ps (frozen: +19.32, +16.23, +8.39)
flat timing B0                   SS setup +30.09 ps, hold +8.11 ps; FF hold
                                 +8.39 ps
hand-off views                   A0 and B0: HANDOFF CHECK PASS, every input
                                 limited to 300 ps (275 input pins), check
                                 tables over 5, 40, 80, 160, 300 ps
B0 views against A0              22 of 22
four-state                       FOUR-STATE PASS; it simulates the RTL, which
                                 the late change does not touch
================================ ================================================

8. Release 1.1
--------------

Release 1.1 was not made in this session. One ``make signoff`` with the
late change in it takes longer than the time left after the work above:
from the parts timed here (release 1.0's 3 h 42 min to the end of both
frozen layouts, 25 to 32 min for each late change, about 45 min for each
late change's sign-off run beside the other, and 20 min of own checks),
about 5 h 15 min.

``make signoff`` (``scripts/signoff.sh``) now runs, after both partitions
and their views, one chain for each revision: the frozen layout, the late
change, the late change's sign-off run and its own checks (the input check
refused on the frozen database and passed on the late change's, floorplan,
scan flush, flat timing and hand-off views), with the partitions' sign-off
runs and own checks beside them, and B0's views against A0's at the end.
Its sign-off runs use ``--release`` unless ``SIGNOFF_BAR=--record`` is
set: each judges every check and compares its figures with
``runs/signoff.csv``, so a run whose databases differ from the recorded
ones by more than the record check allows fails. The partitions' rows are
release 1.0's, which head's flow rebuilds; the late change's rows are this
record's. The frozen top's configuration is not run there any more; the
late change's ``[frozen]`` table compares each late change with its frozen
database. The script was tried with every command replaced by a stub: its
steps ran in order, and with A0's late change failing B0's chain went on
and the run ended with the failure counted.

What the release run is expected to show, from this record: the lane,
analog and A0 databases of release 1.0 to the checksum, B0's database of
section 5, and both late changes as signed off here.

9. Open
-------

- Release 1.1 (section 8).
- The lane's detailed route and ECO were not run again at head; their
  repeat rests on release 1.0 and the second clean run, which matched to
  the last digit from equal clock-tree databases.
- The frozen flow keeps the causes of section 3.
- After the late change, the delay cell behind ``scan_in[20]`` in B0 reads
  317.2 ps with 300 ps at the port, 2.8 ps under its limit; the late
  change buffers only ports whose first pin is over its limit.
- The sizing's setup slack is read on the placement estimate of every net
  (-42.9 ps for the chosen BUFx6f at ``pc_ready``, against +19.9 ps routed);
  it only ranks the sizes.

Closure Runs: Lane ECO, Register Read Path, ECO Rounds, Grid Halo
=================================================================

The runs of this record start from the landed databases of
``runs/top_trunk.rst``. The lane goes on from its routed database through
the ECO stage; the top is built again from synthesis in both revisions,
with the RTL change of section 4. Thread counts are pinned: 8 for the lane,
4 for each revision of the top.

1. Lane Hold at FF
------------------

Sign-off had 9 SRAM write-data pins of bank 1 at -14.0 ps (FF, func and
shift), fed from the bank 0 staging flops through one buffer::

   0.2823   data arrival time  (wd_in[126], BUFx2 place4349)
   0.2383   u_banks.g_bank[1].u_sram.u_macro/clk
   0.0500   library hold time
  -0.0140   slack (VIOLATED)

The flow's own figures show where the margin went. The typical-only SRAM
view with its 10% derate and the 50 ps hold need are in the SDC that the
flow reads at every stage, and global routing repaired these pins to its
5 ps margin (``6_global_hold.txt``). Routed and extracted, the same pins
read -16.5 ps (``6_final_hold.txt``): detailed routing took 21.5 ps of hold
through the SRAM clock leaf and the write-data wires. The ECO stage, which
times extracted wires, was off for the lane.

Fix: the flow's SDC gives the SRAM clock pins 25 ps more hold uncertainty
(33 ps against the clock's 8 ps) in every stage before detailed routing,
and none in the routed stages or at sign-off; the lane's ECO stage is on.

2. Lane Scan-enable Slew
------------------------

Sign-off had 401 ps of slew on 72 scan-enable pins (limit 320), one BUFx5
(``place5729``) driving 98 loads, 104 fF. At placement the same buffer drove
41 loads (about 150 ps). Setup repair at global routing removed 12 buffers
(``RSZ-0059 Removed 12 buffers``) and hung their loads on the driver ahead,
and no slew repair followed it. The scan enable was timed in the flow, with
20% of the period as its input budget, so its paths were setup-critical,
although sign-off holds it constant in both modes.

Fix: scan_en is untimed in the flow's mode of every level's SDC (it keeps
the tree that ``repair_design`` builds for slew); ``repair_design`` runs
again after setup repair in the tree and global-route stages; the ECO's
setup repair never removes a buffer, and its ``repair_design`` keeps 10%
slew and capacitance margin.

3. Lane ECO and the Router's Incremental Mode
---------------------------------------------

The installed ``detailed_route`` has no option to route only some nets
(its options: ``-output_maze -output_drc ... -droute_end_iter ...
-single_step_dr``). On a routed database it keeps the wires that are left
and routes the nets whose wires the ECO removed, but its first iteration
still visits every tile of the die. Round 1 of the lane's ECO, from the
log::

   ECO round 1 on 6_route.odb: hold WNS -39.0 ps; 72 slew violations; 17 clock pins over 60 ps, worst 64.6 ps
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 852 hold buffers.
   ECO: 2 clock drivers resized, 859 cells new or resized
   ECO: 855 nets rerouted
   [INFO DRT-0199]   Number of violations = 2271.
   [INFO DRT-0267] cpu time = 04:51:57, elapsed time = 00:39:13, ...
   [INFO DRT-0267] cpu time = 15:55:15, elapsed time = 02:24:59, ...

The round judged hold with the SRAM allowance of section 1 (the SDC then
applied it to routed databases too, since corrected), and took its 10 ps
hold margin on about 800 scan shift paths that global routing had left at
5 ps, so it inserted 852 hold buffers. Against the lane's first detailed
route, routing the changed nets took 2 h 25 min for 3 h 02 min; the first
iteration took 39 min for 42. Round 2 judged the routed and extracted
result clean in 164 s; the lane then went to its final database and GDS.

=================== ============== ============== ==============
Stage               setup WNS (ps) hold WNS (ps)  slew misses
=================== ============== ============== ==============
routed, before ECO  +14.3          -39.0 (flow)   72
after round 1       +16.3          +8.7           0
final database      +16.3          +7.7           0
=================== ============== ============== ==============

A lane run is thus about four hours to its final database on 8 threads,
most of it in detailed routing, and the ECO's route costs most of a full
one: the lane is best started first in a session.

4. Top Register Read Path
-------------------------

The setup miss of the landed top (-40.6 ps in A0, -89.5 ps in B0 at SS) ran
from ``u_regs.memory_addr[3]`` (merged by synthesis with the register
index) through the read multiplexer to ``reply_rdata``, over two wires of
36 fF and 40 fF. The register port's latency is free by the interface, so
the multiplexer's output is now registered (state RESPOND, 4bf3e8e): a
register access is answered four clk cycles after it is taken, one more
than before. The top's bench, mutants and coverage pass on it.

The placement shows why the path is long. The register file's flops lie in
two groups a lane's height apart, in the spine (y 356 to 376 um) and in the
south channel (y 116 to 126 um); each 32-bit counter has its low half in one
and its high half in the other. In B0 the new path from the index to the
registered output crossed between them three times before repair
(-265.7 ps at the tree stage).

A region for the register file's flops was tried in the floorplan: with
``dbRegion::addInst`` neither global nor detailed placement honoured it
(the flops stayed in both groups); as a ``dbGroup`` of the region, global
placement stopped (``GPL-0306 GPL component has no placed instances``,
``GPL-0304 RePlAce diverged``). It was taken out of the flow.

5. ECO Rounds
-------------

The ECO stage now judges its own result: each round times its input on its
own extraction at SS and FF (setup, hold, Liberty slew and capacitance) and
clock slew at TT in a session of its own, edits, routes the changed nets,
and hands its database to the next round; two rounds may edit, and misses
after them, or a round that finds no edit, fail the stage.

6. Grid Halo
------------

The top's grid halo beside each partition is now taken from the row grid:
it ends half a row beyond the last row boundary on each side (0.405 um at
the lanes, 0.429 and 0.651 um at the analog partition). In B0 the two rows
above the upper lanes (0.54 um) cannot take a strap channel, so the halo
there reaches past the core's edge (1.180 um). pdngen stopped with
``PDN-0179 Unable to repair all channels`` before that rule.

The static drop of A0's sign-off run, and the worst drop of each rail from
its map (``scripts/rail_drop.py``, M1 terminals grouped by row), are given
below with the partitions' own runs.

=================== ========= ========= ==========================================
Level (run)         VDD       VSS       worst rail
=================== ========= ========= ==========================================
top A0 (this)       0.88%     1.29%     VSS y 68.037 um, 9.06 mV, top rows east of
                                        the analog partition
top A0, rail 356.94 \-        0.19%     was 2.80% (first row above lanes 2 and 3)
top A0, rail 375.84 \-        0.31%     row below lanes 0 and 1
lane (this)         0.42%     0.42%
analog (landed)     0.39%     0.36%
=================== ========= ========= ==========================================

7. B0 ECO
---------

B0's first ECO round stopped 35 minutes into detailed routing on a net that
its edits had not touched::

   [ERROR DRT-1231] Pin reply_rdata\[20\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 262 DRT-1231

``eco.sh`` now reads such pins from the round's log and runs the round
again with their nets routed anew (``ECO_STRANDED_PINS``). Run again with
that pin given, round 1 routed clean in 45 min (2709 s). Round 2 judged
``setup WNS -65.1 ps; 4 slew violations`` (round 1 had sized the register
read path from -47.8 ps to +1.4 ps before its reroute). The worst path
after the reroute is not the register read path but ``elem_ready`` to
``elem_data[111]``, through two hold buffers of the routing stage on the
enable's fanout (an HB4xp67 of 161.7 ps and a BUFx2 of 102.9 ps at SS);
round 2's sizing reached +0.8 ps before its reroute. Its routing
was stopped to leave the machine to CI and A0's sign-off, since a B0
sign-off run could not have finished in the session. B0 has no final
database at this RTL and no sign-off run here.

8. A0 Results
-------------

A0 went through the ECO in two rounds: round 1 found ``setup WNS -29.2 ps;
hold WNS -7.2 ps; 47 slew violations``, inserted 21 slew buffers and 103
hold buffers and resized 2 cells (265 cells, 262 nets routed again); round 2
judged the routed and extracted result clean (119 s). The final database
reads +6.1 ps setup and +3.8 ps hold in the flow, 2,734.3 um2 of cells,
5.2% SLVT.

The whole ``signoff run`` of A0 fails. The register read path, the data
slew and the clock slew at TT that stood in the pending list now pass, so
their rows fail as stale (``nothing fails under the pending row ... remove
the row``) and are removed from the list. What is left::

   fail output_setup/func/SS: -0.007952 ns (at least 0), u_lane3/scan_out[0] to scan_out[12]; 1 of 363 endpoints miss
   fail reasons: 1 of 11 exceptions have no reason (...): set_max_delay at constraints/bfw_top_func.sdc:163
   fail paths: 3 of 11 exceptions match no path in any mode: set_false_path at constraints/bfw_top_func.sdc:119, set_max_delay at constraints/bfw_top_func.sdc:163, set_false_path at constraints/bfw_top_func.sdc:166

The scan output path is timed at the functional period at sign-off, while
the flow's own SDC has left the setup of ``scan_out`` untimed since the
first pass, so no stage repaired it. The exceptions check read the top's
SDC as it stood when the run began; the same lines passed in the landed
run, and the difference between the two SDCs is the flow-only branch for
``scan_en`` of this record (edited once more while the run went on, which
moved the line numbers by two). Moving the flow's own exceptions into a
file that only the flow reads is the next step; it was not run.

9. Flat Timing
--------------

``scripts/flat_timing.sh`` now measures the port budgets from the top's own
registers (``flat_reference.tcl``), as the top's sign-off does. On the
landed A0 databases at SS func, hold went from -28.1 ps to -0.3 ps. Shift
sessions give scan_en no hold check, as sign-off's case value holds it
high; with a plain false path its pins became unconstrained endpoints
(43,446), so only hold is left out. A0 of this record:

====== ====== ========= ======== ===========================================
corner mode   setup ps  hold ps  worst path
====== ====== ========= ======== ===========================================
SS     func   -5.8      -6.5     setup u_lane3/lambda_q[22] to scan_out[12];
                                 hold u_lane1/sts_drops[3] to
                                 u_regs.lane_drops_q[19]
SS     shift  +4758.1   -6.5     hold, the same status path
FF     func   +165.8    +2.8
FF     shift  +5899.2   +2.8
====== ====== ========= ======== ===========================================

Clock insertion of the flat run at SS func (mean, skew in ps): clk at the
top's registers 825.1 (65.6), at the lanes' 779.5 to 786.4 (57.8), at the
analog partition's 769.0 (71.3); aclk at the top 846.9 (30.5). At FF: top
490.7, lanes 476.7 to 479.5, analog 460.7. The top's insertion stays at 81%
of the period: the trunk balances the top's registers to the partitions'
latest flops, so shortening it means shortening every partition tree as
well, which was not tried.

10. CI
------

``.ci/run`` runs its checks as three chains side by side: the lane's flow
(8 threads) with its early run and floorplan check, the top's sign-off
checks, and the partitions' checks with the synthesis and early runs. On a
clean clone of a3844c1 the chains gave 10 passed and 1 failed while the
layout and sign-off runs of this record shared the machine at a lower
priority (2163 s for the lane chain): the lane's check failed on 43,446
unconstrained scan-enable pins from the flow-only false path, fixed in
3bfe99b. On a clean clone of 3bfe99b all 11 checks passed (``11 passed, 0
failed``, exit 0) in 3624 s, again at a lower priority beside the A0
sign-off run and the B0 ECO; the time on an idle machine, against the aim
of 20 minutes, was not measured.

11. Analog Partition
--------------------

The A0 run's levels check found the analog partition's landed PASS stale:
``build/signoff/analog_weights/report.json says PASS, but changed since:
rtl/top/top_regs.sv``, since its bench reads the top's RTL. Its layout is
unchanged. Run again, it failed only its record check twice: first on the
verdict rows that ``runs/signoff.csv`` then held (``must have the columns
name, figure and value``), then on figures that a run does not record (``80
recorded figures were not measured``). ``scripts/signoff_figures.py`` now
writes the recorded set alone, and the third run gave SIGNOFF PASS: setup
+1.1 ps, hold +8.7 ps, 25.7 mW, IR drop 0.39%.

12. Not Run
-----------

The lane and top were not rebuilt from a clean checkout, so the flow's
changes of this record before detailed routing (scan_en untimed, the SRAM
hold allowance, ``repair_design`` after setup repair) have run on the top
only; the lane went on from its routed database. B0's sign-off, the B0 view comparison on new views,
and the IR drop per rail were not run.

13. Port Reference Register
---------------------------

The lane's last hold miss (-3.9 ps at FF, ``est_data[29]`` to
``u_banks.write_data[29]``) was read as +7.7 ps by the flow's final report
and as +8.7 ps by an OpenROAD session at FF alone on the same database and
extraction. The data path and the capture clock were equal to the
picosecond in all three; the input's reference register was not. The SDC
counts port budgets from the register whose clock arrival lies nearest the
mean (``at_mean_arrival``), and picks it from the arrivals as they stand
when the SDC is read. The flow read its SDC before the extraction, so the
reference was picked on unloaded clock wires: at FF it was clocked at
214.7 ps, against 202.2 ps for sign-off's ``u_output.beat_store[1175]``,
since sign-off extracts first. Probe sessions on the lane's final database,
extraction read before the SDC::

   FF alone:      clock network delay (propagated) 202.1550   slack -3.8743 (VIOLATED)
   SS and FF, ff: clock network delay (propagated) 202.1585   slack -3.8708 (VIOLATED)

So one session with both corners picks the same register as sign-off, and
the earlier reading of a multi-corner cause (in the pending list) was
wrong. Fix: the ECO round, the final report and the partition views read
the parasitics before the constraints (``eco.tcl``, ``finish.tcl``,
``views.tcl``). The lane's ECO then judged its input as sign-off did
(``hold WNS -3.9 ps``) and repaired it with the stage's 10 ps margin.

14. Hold of Partition Outputs at the Top
----------------------------------------

Flat timing of the A0 databases (section 9) read the lane's status outputs
into the top's register copies 20.4 ps earlier at SS than the top's own
sign-off: ``u_lane1/sts_drops[3]`` to ``u_regs.lane_drops_q[19]`` was
-6.5 ps flat and +13.9 ps at the top. The top times the lane through its
timing view, which has one arc from clk to each output pin: 449.7 ps at SS
from the lane's clk pin, where the flat run traced 433.3 ps through the
lane's tree, flop and output buffer. The ECO now holds every path from a
partition's output pin to 30 ps (``ECO_BOUNDARY_HOLD_MARGIN`` and
``ECO_PARTITIONS`` in the top's settings): its judgement counts those under
the margin as misses, and its delay-cell passes give each such endpoint the
delay it lacks, as for the stage's own 10 ps margin.

15. Scan Output Setup in the Flow
---------------------------------

The flow-only branch of the top's functional SDC that false-pathed the setup
of ``scan_out`` and ``scan_en`` is removed: ``scan_en`` keeps the shift
period and no hold check of the first flow-only branch, and ``scan_out`` is
timed at the functional period in the flow as at sign-off, so the ECO now
repairs the A0 miss of section 8 (-7.5 ps in the flow's reading of the same
path).

16. A0 ECO, Rounds 2 to 4
-------------------------

A0 went on from its round-1 database (``ECO_FIRST_ROUND=2``) with the
changes of sections 13 to 15, 7 threads:

=====  ===================================================  ================================  ==========
Round  Judged on its input                                  Edits                             Time
=====  ===================================================  ================================  ==========
2      setup WNS -7.5 ps (scan_out[12]); 157 boundary       1 cell resized (+2.3 ps at the    2200 s
       hold endpoints under 30 ps                           estimate), 1 slew buffer, 9 hold
                                                            buffers, 161 delay cells
3      setup WNS -27.6 ps (elem_ready to elem_data[34])     2 cells resized (+6.7 ps at the   2070 s
                                                            estimate), 1 hold buffer
4      clean                                                none; final database              148 s
=====  ===================================================  ================================  ==========

Round 2's hold repair had put a hold buffer on the ``elem_ready`` fanout
(``hold4969``, HB4xp67, eight loads) for ``elem_data[37]``, whose hold stood
at +4.6 ps against the 10 ps margin. Its estimate gives new nets no wire
(``EST-0027``); routed, the buffer took 156.7 ps at SS, and eight
``elem_data`` paths lost about 47 ps of setup. Hold repair now keeps 60 ps
of setup at the paths that it buffers (``ECO_HOLD_SETUP_MARGIN``), which
round 3 used. The final database reads setup +6.8 ps and hold +10.1 ps in
the flow, 2,744.9 um2 of cells, 5.2% SLVT.

The first run of round 3, with the top's old two editing rounds, judged the
-27.6 ps and failed the stage as written (``misses remain after 2
rounds``); it went on as round 3 of three once the top's ``ECO_ROUNDS``
was raised.

17. B0 ECO, Rounds 2 to 5
-------------------------

B0 went on from its round-1 database with the changes of sections 13 to 15
(7 threads, then 6):

=====  ===================================================  ================================  ==========
Round  Judged on its input                                  Edits                             Time
=====  ===================================================  ================================  ==========
2      setup WNS -80.8 ps (elem_ready to elem_data);        sized to +0.2 ps at the estimate;  about 34 min
       179 boundary hold endpoints under 30 ps; 4 slew      2 slew buffers, 12 hold buffers,
                                                            178 delay cells
3      setup WNS -46.3 ps; 14 boundary endpoints; 2 slew    11 cells resized (+0.2 ps at the   1797 s
                                                            estimate), 2 hold buffers, 13
                                                            delay cells
4      setup WNS -25.5 ps (elem_ready to elem_data[155]);   see below
       3 slew violations (worst 337.9 ps, limit 320)
=====  ===================================================  ================================  ==========

Round 2's hold repair ran before the setup room of section 16 was in the
script. Round 2 stopped after it had written its database and status: its
script had been edited while it ran, and OpenROAD reads a script as it goes,
so after detailed routing it read on from the old offset into the new text
(``can't read "pin_name"``); the lane's round 2 stopped the same way. Both
databases were complete (routing, fill, database and status come before the
error), and both stages went on from the next round. No script of a
running stage is edited since.

Round 4, the last of three editing rounds as then set, failed the stage.
The path: ``elem_ready`` (510 ps of input budget) through an OR2 and two
buffers to 160 ``elem_data`` enables; a BUFx12f of 78.6 ps drives a long
net, and the OA211x2 behind it takes 168.8 ps at SS. The ``elem_data``
flops are clocked 97.6 ps before the port reference register at SS (754.3
against 851.9 ps), which takes that much from the path's budget. Each
reroute took back 25 to 46 ps of what sizing had reached, since the
estimate gives new nets no wire. Fix: the top's setup repair aims 30 ps
above zero (``ECO_SETUP_MARGIN``), repair_design keeps its slew margin, and
four rounds may edit; B0 went on from round 4.

Round 4 stopped at once with the setup margin and rebuffering on::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_regs.memory_addr\[3\]$_DFFE_PP_/QN' and net '_02171_' at grid (70965, 119415): found route to 1 pins, expected 2

so the ECO's setup repair sizes only (rebuffering had failed on every net
it tried, ``RSZ-0075``). Run again, round 4 resized 108 cells and inserted
4 hold buffers (routing 27 min 37 s); round 5 judged ``setup WNS -18.9 ps;
3 slew violations`` and failed the stage, the fourth editing round being
the last. The ``elem_ready`` paths now pass (worst -80.8 ps at round 2).
What is left is ``u_regs.beams[1]`` to ``u_regs.beams[31]``, a 32-bit
counter whose flops lie in two groups a lane's height apart (section 4),
and three nets whose slew each reroute brought back over 320 ps
(``place2939/A`` 336.2 ps at SS). B0's final database was made from round
4's by copying it to ``6_eco.odb`` and running the final stage and the
stream: it is B0's best routed database, not a result of the ECO stage as
written, and a clean run would stop at that stage.

18. Lane: ECO Round 2 and Sign-off
----------------------------------

The lane went on from its round-1 database (``ECO_FIRST_ROUND=2``, 8
threads). Round 2 judged ``hold WNS -3.9 ps``, as sign-off had, and
inserted 22 hold buffers and 3 delay cells; its detailed route took 1 h
47 min (the router visits every tile, section 3). After the stop of
section 17, round 3 judged the extracted result clean (205 s), and the
final database reads setup +30.8 ps and hold +9.6 ps in the flow.

The lane's whole ``signoff run`` (``-j 10 --record``) gave::

   SIGNOFF PASS inversion_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +31.0 ps (SS), hold +9.6 ps (FF, func and shift), IR drop 0.42%,
24.8 mW, cell area 8,026.0 um2: the flow's final figures equal sign-off's
to 0.2 ps. The lane's views were written again from this database, one
corner a session, extraction before constraints.

19. Sign-off Runs of this Record
--------------------------------

Each run is a whole ``signoff run --record``; the partitions' runs come
first, since the top's levels check reads them.

The first A0 run, on the database of section 16, gave ``SIGNOFF FAIL
bfw_top_A0 (not signed off): 29 passed; failed: slack``::

   fail output_setup/func/SS: -0.002338 ns (at least 0), u_lane3/scan_out[1] to scan_out[13]; 2 of 363 endpoints miss, by 0.003284 ns in all

The top's ECO had met this path against the lane's views from before the
lane's round 2; the views written again from the lane's final database
(one corner a session, extraction first) put 490.9 ps on the lane's arc
from clk to ``scan_out[1]`` at SS. Every other check passed: hold +10.1 ps
(FF), IR drop VDD 0.88% and VSS 1.30%, 132.4 mW, DRC and LVS with the
partitions merged, levels (both partitions PASS), goals (die
131,777.7 um2). Flat timing of the same databases passed in every corner
and mode (setup +6.8 ps, hold +8.7 ps). A0 then went on as round 4 of its
ECO on the new views: judged ``setup WNS -1.8 ps``, resized 20 cells. Its
first attempt was ended in detailed routing by the kernel's out-of-memory
killer (``Killed process ... (openroad.bin) ... anon-rss:14181264kB``)
while the A0 and B0 sign-off runs shared the machine; run again alone
beside B0's sign-off, it routed in 20 min 42 s and round 5 judged the
result clean.

B0, on the database of section 17, gave ``SIGNOFF FAIL bfw_top_B0 (not
signed off): 28 passed; failed: slack, electrical``: setup -18.9 ps at SS
on the ``u_regs.beams`` counter (2 endpoints), slew on three pins (worst
336.2 ps at SS); hold +10.1 ps, IR drop VDD 0.88% and VSS 1.30%, DRC and
LVS pass. Its pending rows were written after the run began, so the
verdict is FAIL rather than OPEN. Own checks on B0: floorplan with the A0
reference 13 of 13 pass (north strip 2.28 um left, 0 changes beyond the
north edge), scan flush 24 of 24 chains, hand-off views read back
(``HANDOFF CHECK PASS``), B0 views against A0 22 of 22 pass, flat timing
fails setup at SS func on the same counter (-18.9 ps) and passes the rest.

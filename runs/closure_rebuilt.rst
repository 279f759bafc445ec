Closure on the Rebuilt Layouts
==============================

This record goes on from Rebuild From an Empty Build, on the same machine
and build folder: the lane's signed-off database of that record stands, and
the analog partition and both revisions of the top are taken to their final
databases and sign-off runs. Every flow figure below comes from the stage's
own log or report in ``build/``; sign-off figures come from ``signoff run``.

1. Schedule
-----------

============ ========== ============================================================
Level        commit     runs
============ ========== ============================================================
analog       c676c26    ECO from its routed database (round 1 edited at c676c26,
                        round 2 judged it clean at 20603df), final database and
                        GDS; ``signoff run --record`` at 20603df: FAIL on routing
                        alone (section 5)
analog       3fd7c30    ECO again from its round-1 database for the router markers
                        (section 5)
top A0, B0   20603df    from synthesis on the lane's final views and the analog
                        partition's views of its routed database; ECO (A0's round 5
                        at 3fd7c30, section 4); final databases and GDS
============ ========== ============================================================

The top's layout stages read the partitions' abstracts alone, which were
the same as before. The analog partition's timing views were written
again from its first final database at 16:27, a minute before B0's first
ECO round began and just after A0's began: A0's first round judged the
views of the routed database, its later rounds and all of B0's the new
ones. They were written again from the final database of 3fd7c30 before
the sign-off runs, which read those.

2. Counter Carry
----------------

The routed B0 of the earlier run (RTL fab6751) failed its ECO's last round
at -10.1 ps (SS), on ``u_pc_merge.ready_last`` to ``u_regs.precoders[31]``,
and the ECO found no edit for it. The path is the event pulse from the
precoder merge followed by the counter's whole 32-bit carry: eleven gates
(OR3, OR3, three OR5, two buffers, OR3, OR5, OR3, OR4) and an XNOR, 878 ps
of data with two wires of 106 and 72 ps, clocked at 800.2 ps at launch and
695.0 ps at capture. The same counters were the worst paths of B0 in both
earlier records (sign-off -18.9 ps on ``u_regs.beams``; placement -179.2 ps
on ``SUBBANDS``).

Change (20603df): each counter is two 16-bit halves and a register that
holds whether the low half is all ones, so the upper half's carry starts at
that register and the late event passes one half's carry alone. The count
is the same in every cycle as a plain counter's. A unit bench
(``tests/unit/top/counter.sh``) pulses the three event inputs at random for
300,000 cycles, so that each low half wraps at least twice, and compares
every counter with a plain 32-bit count in every cycle; it passes, and with
one reference pulse dropped (``--break``) it fails from that cycle on. The
top's bench (16 of 16), coverage and mutants passed on the change. From
this RTL on, no counter path stands among the ten worst paths of either
revision at any stage of the flow.

3. The Top's Clock
------------------

The earlier record put the 105 to 132 ps between launch and capture on the
top's own clock. Read on that run's B0 round-2 database with its
extraction, the mean arrival of each tap's registers at SS, without
derates, was 719.3 ps (west strip, 445 registers), 740.3 ps (channel),
747.0 ps (south), 748.4 ps (middle), 753.4 ps (east), 768.7 ps (upper) and
769.1 ps (spine, 1,162 registers): the taps stand within 50 ps of each
other, and within a tap the registers spread by 8 to 54 ps. The rest is
the variation derate of the sign-off constraints (late 1.05, early 0.95)
over paths that share nothing but the trunk's root buffer: the balance
puts 9 to 18 delay cells ahead of each tap on the tap's own branch, so the
whole insertion of about 760 ps is derated on both sides. The launch of
the counter path above read 769 ps underated and 800.2 ps derated; its
capture 740 ps and 695.0 ps.

Sharing the delay cells among the taps of one clock would let the common
part cancel, about 17 ps on a path between the channel and the spine; it
was not built, because no register-to-register path of this RTL needed it
(section 6). The insertion itself follows from the lanes' own trees
(about 345 ps inside each lane behind its clock pin) and stays.

4. ECO Slew Repair
------------------

In the ECO, ``repair_design`` has no estimate for the wires of the nets it
creates (``EST-0027``): it buffered the pins over the slew limit with
BUFx2s that then drove their routed wires over the limit again. In the
earlier B0 it "repaired" 3 pins with no cell changed, and those pins went
to sign-off (worst 443.1 ps, limit 320). Two changes:

* 20603df: pins over a limit on the round's own extraction get their net's
  driver one larger drive strength of the same function (two where the pin
  is more than 15% over), among the cells that the level may use; a driver
  with none larger gets a buffer halfway along the net.
* 3fd7c30: the buffers that ``repair_design`` adds in the ECO get at least
  a BUFx4's drive. In A0's rounds 1 to 3 every pin over the limit after a
  reroute (3 in round 2, worst 420.7 ps; 1 in round 3) hung on a BUFx2 that
  the round before had added.

============ ============================================================================
Revision     ECO rounds (judgement of each round's input)
============ ============================================================================
A0           1: setup -113.2 ps, hold -4.6 ps, 31 boundary hold endpoints, 6 slew pins
             (99 cells); 2: 3 slew pins (5 cells); 3: 1 slew pin (1 cell); 4: 2
             boundary hold endpoints (4 cells); 5: clean, setup +32.7 ps, hold +10.4 ps
B0           1: hold -8.7 ps, 18 boundary hold endpoints, 36 slew pins (108 cells);
             2: setup -29.4 ps on ``elem_ready``, 18 slew pins on one net (37 cells);
             3: setup -4.9 ps (8 cells); 4: clean, setup +21.1 ps, hold +7.6 ps
============ ============================================================================

A0's first round read -113.2 ps on ``u_regs.memory_addr[3]`` to
``u_regs.register_value_q[13]``, +9.7 ps at global route. The select of
the read multiplexer starts at the flops that synthesis shares between
``register_index`` and ``memory_addr[3:0]`` (the same address bits), which
stand by the memory port in the channel, and went north along the middle
channel and back twice (wires of 152.5, 97.5 and 101.4 ps), with a 114.9 ps
hold delay cell of the global route's repair on the endpoint. The ECO's
sizing (23 cells) met it. A one-hot select register decoded in DECODE
would take the shared flops off this path; it passed the bench, coverage
and mutants in a trial copy and was not laid out.

A0's round 4 wrote its database and status, and its session then stopped
on ``invalid command name "]}"`` at line 472 of ``eco.tcl``: the script was
committed anew (3fd7c30) while that session ran, and OpenROAD reads a
script as it goes. The stage was continued from round 5
(``ECO_FIRST_ROUND=5``), which judged round 4's database clean. Round 5
ran the new script; rounds 1 to 4 the one of 20603df.

5. Analog Partition
-------------------

The useful-skew buffers on the six output slots' clock gates (c676c26)
closed the ECO: round 1 (6_route, setup -11.1 ps, hold -58.4 ps, 2 clock
pins over 60 ps at TT) edited 34 cells and one clock driver in 2,860 s,
and round 2 judged the result clean. Its ``signoff run --record`` at
20603df passed 26 checks and failed one, routing, on the router's two
markers (section 6 of the rebuild record): setup +7.7 ps (SS), hold
+7.1 ps (FF), IR drop 0.47%, 25.7 mW::

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M2: 2 in .../routing/violations.txt: inst:u_memory.u_calibration_sram.u_macro
           and u_memory.calibration_stage[98] at 81.102 75.249 um, ...

The net runs from x = 78.4 um to 78.6 um, yet its route, a detour through
M2 to M6, drops down the last M3 track beside the SRAM (x = 81.081 um) with
a VIA23 at each end, whose M2 enclosures end 13 nm from the macro's M2
blockage. A trial on the final database that closed the whole ring of
M2 and M3 tracks around every macro (0.1 um) broke many existing wires
(394 violations, 383 after two iterations) and was stopped; one that
closed only M2, 54 nm deep along the west edge from y = 73 to 82 um, and
rerouted that net, ended with 0 violations after 32 iterations (about 43
minutes). The ECO now does this itself (3fd7c30): it judges the markers of
its input's detailed route as misses, routes their nets again, and closes
the edge track beside a marker that names a hard block, 4 um either side.

The ECO run again from its round-1 database (``ECO_FIRST_ROUND=2``, at
3fd7c30)::

   ECO round 2 on 6_eco_1.odb: 2 router markers
   router marker: Metal Spacing on M2 at u_memory.u_calibration_sram.u_macro's west edge; track closed at 81054 71240 81108 79258
   router marker: Metal Spacing on M2 at u_memory.u_calibration_sram.u_macro's west edge; track closed at 81054 76100 81108 84118
   ECO: 2 router markers, 1 nets routed again, 2 edge tracks closed
   ECO: 1 clock drivers resized, 14 cells new or resized
   ECO round 2: edited (2446 s)
   ECO round 3 on 6_eco_2.odb: clean

Its detailed route reached 0 violations after 18 iterations. The round
also repaired hold to the ECO's 10 ps margin (the first run's final
database stood at +7.1 ps at FF) and sized one clock driver for slew at
SS, since a round that edits runs every repair. The ``signoff run
--record`` on the result: SIGNOFF PASS, 27 passed.

6. Results
----------

Every level's ``signoff run --record`` ran at 3fd7c30, with the pending
rows of B0 that no longer failed taken out (a B0 run before, with those
rows in, failed on them, on the levels check, since the partitions' runs
were then stale or failing, and on the comparison with the record), on the databases named in section 1 (the lane's from the rebuild record, run again because
the levels check of the top found the top's RTL changed since the lane's
last run):

============ ============== ============ ============ ========== ======== =====================
Level        verdict        setup (SS)   hold (FF)    IR drop    power    checks
============ ============== ============ ============ ========== ======== =====================
lane         SIGNOFF PASS   +21.9 ps     +10.0 ps     0.34%      24.8 mW  27 passed
analog       SIGNOFF PASS   +8.4 ps      +10.1 ps     0.50%      25.7 mW  27 passed
top A0       SIGNOFF PASS   +32.5 ps     +10.4 ps     1.30%      132.4 mW 30 passed
top B0       SIGNOFF PASS   +21.1 ps     +7.4 ps      1.30%      132.5 mW 30 passed
============ ============== ============ ============ ========== ======== =====================

The top's IR drop is that of VSS (VDD: 0.88% in both), at the
analog partition in both. The top's power includes its partitions.

The project's own checks on the same databases:

=============================== ======================================================
Check                           result
=============================== ======================================================
floorplan, lane                 7 of 7 (55.1%, 6.6% SLVT)
floorplan, analog               6 of 7: utilization 51.5% against 48% +/- 3 (FAIL)
floorplan, A0                   12 of 12 (7.3% SLVT, widest plain channel 11.86 um)
floorplan, B0 against A0        13 of 13 (7.9% SLVT; die 640.170 to 608.161 um high)
scan flush                      analog 4 of 4; A0 24 of 24; B0 24 of 24 (43,708 cycles)
four-state                      pass
flat timing, A0                 FAIL: SS setup -6.8 ps, hold -1.0 ps; FF passes
flat timing, B0                 pass: SS setup +10.3 ps, hold +9.6 ps
hand-off views, A0 and B0       read back, pass
B0 views against A0             22 of 22
=============================== ======================================================

Flat timing of A0 misses on ``lambda[12]`` to ``u_lane1/lambda_q[12]``
(and three more lambda bits in lanes 1 and 3): one INVx2 drives the bit to
four lanes, 32.4 fF with a 263.2 ps slew, into the lane's input delay cell
``u_lane1/hold5988`` (HB4xp67, 223.4 ps at that slew). The lane's timing
view gives ``cfg_lambda[12]`` one scalar setup value (-115.5 ps rise at
SS), with no dependence on the slew at the pin, so the top's own sign-off
does not see the slow cell. The hold miss, ``u_lane1/sts_drops[6]`` to
``u_regs.lane_drops_q[22]`` at -1.0 ps, is the same kind at the lane's
outputs: the top's own sign-off reads this path at +32.5 ps (SS), its
worst hold at SS, above the 30 ps that the ECO asks of paths from the
partitions' outputs, and flat timing 33.5 ps less. Next: keep the top's slew into partition pins within what the
views assume (an ECO judgement of those pins), or write the views with
slew-dependent constraints; neither was run.

A probe of A0's final database with its extraction at SS, after these
runs, read the slew at every input pin of the five partitions: 664 pins
over 100 ps, 465 over 200 ps and 153 over 250 ps; leaving the scan inputs
out, 449 over 200 ps, the worst 355.7 ps at ``u_lane1/est_data[9]`` and
344.7 ps at ``u_lane3/rst_n``; the lanes' scan inputs, which the lanes'
scan outputs drive across the channels, up to 1,476.9 ps
(``u_lane3/scan_in[2]``). The partitions' timing views carry no slew limit
on their input pins, so neither the top's repair nor its sign-off limits
these nets, though the cells behind the pins have a 320 ps limit of their
own. Writing the views with the limit of the cells behind each pin would
let the top's flow see them; this was not run.

Clock insertion from the flat runs at SS, func (mean of the registers of
each level, and their spread from first to last, ps): A0 top clk 765.4
(51.3), aclk 774.2 (13.6), lanes 722.0 to 726.5 (63.9 each), analog
715.3 (73.5); B0 top clk 753.0 (51.1), aclk 784.7 (20.1), analog 716.0
(73.5). At FF, A0's top clk is at 455.8 ps and the lanes at 438.4 to
444.2 ps. The insertion stays where the lanes' own trees put it (section
3).

7. Not Run
----------

No single ``make signoff`` from an empty build ran: the levels were laid
out stage by stage over two sessions, and the top's first ECO rounds read
the analog partition's views of its routed database. The hand-off views
were built and read back for both revisions, but ``signoff run
--release`` was not run and release 1.0 is not made. The one-hot select
of section 4 and shared delay cells of section 3 were not laid out.

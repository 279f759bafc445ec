=============
Design Review
=============

1 First Review
==============

The architecture was reviewed against the requirements before design work
started. Each finding was shown with a concrete failing case, and the
architecture was changed as stated. The column "Covered by" names the
testbench run (``+test=NAME``) or the flow run that covers each finding, and
the result names the run that passed. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Subbands were routed by tag modulo 4, so tags 0, 4, 8 up to 252 all
       went to lane 0, which needs 64 x 2,100 = 134,400 cycles. Counting the
       turnaround from the last beat accepted hid the miss, because
       backpressure delays that beat.
     - high
     - Each new subband goes to the lane with the most free slots, and a
       pending tag to its own lane. The turnaround counts from the last beat
       first offered.
     - ``skew_tags``
     - passes, bench at 840612d
   * - R2
     - Lane 0 empties its compute bank at cycle 2,132 while the fill bank
       holds one subband and beats 0 to 9 of the next. The swap split that
       subband over both banks or wrote into the bank being read. A stream
       cut short after 20 beats shifted every later subband of the lane.
     - high
     - A subband still open at a swap is copied whole to the new fill bank
       (F3). A tag change before beat 32 drops the partial subband and
       counts it.
     - ``bank_swap``
     - passes, bench at 840612d
   * - R3
     - With the staging register in the top, each 32-bit memory write
       rewrote a whole macro row, and only the last word of an entry
       survived.
     - high
     - The staging registers sit in the analog partition, and the last word
       commits the entry or row.
     - ``axi_memory``
     - passes, bench at 840612d
   * - R4
     - A beam read between the commits of one codebook entry gave elements
       0 to 20 new, 22 to 63 old and element 21 from both.
     - medium
     - The last word writes all three codebook macros in one cycle.
     - ``beam_rewrite``
     - passes after a fix, bench at 840612d
   * - R5
     - A command level from ``aclk`` lasted two ``clk`` cycles, so the
       hand-off issued two reads. A one-cycle read valid launched on an even ``clk`` edge fell
       between two ``aclk`` edges, and the R channel hung.
     - high
     - Commands act once, qualified by an ``aclk`` phase flag. Results are
       held in ``clk`` until ``aclk`` takes them.
     - ``axi_parity``
     - passes, bench at 840612d
   * - R6
     - With ``rst_n`` alone the slave kept accepting. A codebook read lost
       its reply and hung the R channel, and a calibration write was
       answered OKAY and lost.
     - high
     - The AXI4-Lite ports are not ready while either domain is in reset,
       including the partitions' reset register.
     - ``reset_clk``
     - passes, bench at 840612d
   * - R7
     - A λ write reaching a lane at cycle 300 of a Gram phase regularized
       some diagonal entries with the old value and some with the new.
       ``aresetn`` alone set λ to its reset value during a computation.
     - medium
     - λ is a ``clk`` register reset by ``rst_n``. Each lane latches it when
       the Gram phase of a subband starts.
     - ``lambda_change``, ``reset_aclk``
     - passes, bench at 840612d
   * - R8
     - The stock tap command skips rows shorter than 14 µm, so the cells in
       the 12 µm channels had no tap within the kit's distance.
     - medium
     - The floorplan script places taps in every channel row.
     - floorplan check script and signoff placement check
     - passes, floorplan check and early placement check on A0 placed
   * - R9
     - The partitions were sized with 15% growth, but this kit has shown
       21% to 40%, and each SRAM input needs about five hold buffers. The
       lane would have reached 57% to 65% and the analog partition 52.8%
       before its staging registers.
     - medium
     - Size with 25% growth, the hold buffers and the 640 staging bits, and
       resize from the first routed area.
     - utilization script on every routed partition
     - passes, lane 54.2% and analog 48.9% routed (targets 53% and 48%,
       within 3 points), first full pass
   * - R10
     - The sign-off tool's ``utilisation_pct`` counts macro area, so a
       partition on target reads far above its target there and the two
       figures could be confused.
     - low
     - No design change. The specification names the project's figure, and
       both are reported.
     - utilization script on every routed partition
     - passes, analog 48.9% by the project's figure against 77.1% as
       ``utilisation_pct`` in its sign-off run, first full pass

2 Second Review
===============

A second review of the changed architecture worked five further cases
through it. Each is listed below with its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A subband cut short was not dropped when the next subband went to
       another lane, because the lane holding it saw no tag change.
     - high
     - The distribution pulses ``est_abort`` on the lane that received the
       partial subband.
     - ``bank_swap``
     - passes, bench at 840612d
   * - S2
     - The memory port cannot make the top wait, but a beam read could win
       the macro, so a calibration row already acknowledged could be lost.
     - high
     - A memory access always takes the macro at once, and the beam
       pipeline stalls for one cycle.
     - ``beam_rewrite``
     - passes, bench at 840612d
   * - S3
     - An asynchronously asserted reset reached the synchronously reset
       flops at an arbitrary time, so some bits of a loaded command reset and
       others did not.
     - high
     - Two plain flops follow the two asynchronously cleared stages of
       each synchronizer.
     - ``reset_min``
     - passes, bench at 840612d
   * - S4
     - Finishing every caught access with SLVERR broke the protocol for each
       reset alone. Under ``rst_n`` a presented ``bvalid`` was withdrawn, and
       after ``aresetn`` a stale response followed.
     - high
     - Under ``rst_n`` alone a presented response is held until taken. Under
       ``aresetn`` the access is discarded without a response and the ``clk``
       side clears its result.
     - ``reset_clk``, ``reset_aclk``
     - passes, bench at 840612d
   * - S5
     - After ``rst_n`` alone the lanes used a different λ from the one read
       back over AXI4-Lite.
     - medium
     - LAMBDA is held only in the ``clk`` domain.
     - ``reset_clk``, ``reset_aclk``
     - passes, bench at 840612d

3 Later Findings
================

Runs of the full design found two more faults in the implementation of the
plan, and cases worked later against the released design found three more.
They are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 14 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - F1
     - The lane sent each precoder while computing it, one beat about every
       32 cycles. Since the merge forwards whole precoders, one lane held the
       port for up to 971 cycles and the others stalled, and 64 subbands took
       57,812 cycles against 39,321.
     - high
     - The lane holds a whole precoder and sends it at one beat a cycle once
       it is complete.
     - ``workload``, ``skew_tags``
     - passes, 31,208 cycles, bench at 840612d
   * - F2
     - The analog partition read the codebook for each beat, so a commit
       between two beats of one request gave that request two entry
       versions.
     - medium
     - The first beat reads all three macros, and the request's phases are
       held for its four beats.
     - ``beam_rewrite``
     - passes, bench at 840612d
   * - F3
     - Two whole subbands of tag 0x9B, then 10 beats of a third of the same
       tag, and the source pauses. The banks swapped only with the writer
       between subbands, so the second precoder waited behind the open
       subband, and at the end of the sustained workload 7 of 64 precoders
       waited behind a 65th subband cut short.
     - high
     - At a swap the open subband is copied to slot 0 of the new fill bank,
       and the writer continues it there.
     - ``bank_swap``
     - passes, bench at b847855
   * - F4
     - ``aclk`` earlier than ``clk`` at the pins by more than the hold slack
       of the hand-off toggle stopped every register access, and nothing
       budgeted that offset.
     - medium
     - The chip keeps the two pins within 50 ps, and the func SDC adds that
       to every path between the clocks.
     - flat timing, sign-off
     - see the run record
   * - F5
     - Reserved beam bits [31:22] filled 60 flops down the central channel
       into analog inputs that nothing reads.
     - low
     - The beam port register drops them, and the analog inputs are tied
       to 0.
     - ``reserved_bits.sh``
     - passes at 2061a62

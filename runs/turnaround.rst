Precoder Turnaround and the Lane Output Buffer
==============================================

1. Cause
--------

The first full-design run of the workload bench measured a 64-subband
turnaround of 50,256 cycles, and 57,812 after the top's spine slices were
shared, against a limit of 39,321::

   FAIL workload: turnaround_cycles 57812 is over 39321

The lane sent each precoder while computing W, one beat about every 32
cycles, from a two-beat buffer. A precoder therefore held the merged pc port
for 847 to 971 cycles, and since the merge forwards whole precoders, the
other lanes stalled in their W phase until the grant came round.

2. Fix
------

The lane holds a whole precoder (32 beats of 128 bits, clock-gated by beat)
and asks for the merge only when it is complete. pc_ready acts on the lane's
output slice in its own cycle, so the 32 beats leave at one a cycle. W of the
next subband fills the buffer behind the beats already sent.

3. Result
---------

The table compares the two lane outputs on the same bench and top.

========================= ================= =================== =============
Lane output               turnaround        Gram to last beat   Lane cells
========================= ================= =================== =============
Two-beat buffer           57,812 (fail)     2,130               29,426
Whole precoder buffer     31,208            2,162               43,459
========================= ================= =================== =============

The buffer costs about 14,000 cells a lane, and the lane grows from about
80 x 158 um to 80 x 230 um at 53% utilization. The turnaround of 31,208 cycles
is the same for tag strides of 4 and 2 and for lane-grouped order (run
skew_tags), because the lane choice follows free slots, not tags.

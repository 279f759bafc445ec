Codebook Rewrite Under Beam Traffic
===================================

1. Cause
--------

The top-level run beam_rewrite sends beam requests for one codebook entry
every cycle while software rewrites that entry. It failed::

   ERROR cycle 2914: beam request 254 (3dd2545a) beat 1: got 04cec470...,
   expected 028e8418..., which is codebook version 1 with calibration
   version 0: the codebook version changed inside one request

The analog partition read, for each of a request's four beats, only the
codebook macros that the beat needed. A commit between two beats therefore
gave one request the old entry in its first beats and the new one after.
Every beat was whole, so the partition's unit bench, which checked beats,
had passed.

2. Fix
------

The first beat reads all three codebook macros, and the phases of beats 1 to
3 (288 bits) are held in a clock-gated register for the request. A memory
read or commit between beats no longer reaches them. The unit bench now
checks that the four beats of each request come from one entry version.

3. Result
---------

On the old RTL the strengthened unit bench failed for all five seeds (one to
four mixed requests each). On the new RTL it passes for all five, and the
top-level beam_rewrite run passes. Latency stays at 5 cycles in the partition
(9 at the top pins), one beat a cycle; the partition gained 288 flops.

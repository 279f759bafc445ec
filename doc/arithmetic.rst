Inversion Lane Arithmetic
=========================

1. Design
---------

Each inversion lane computes the zero-forcing precoder W = H\ :sup:`H` (H H\ :sup:`H` + λI)\ :sup:`-1` of one subband with a single complex multiply-accumulate unit (CMAC). The lane runs a fixed program of dot products. Every step of a dot product is one 16 x 16 bit complex multiply, optionally with either operand conjugated and the product negated, added into a 40-bit complex accumulator. Every value written to the 36-entry working register file is 16-bit signed I/Q, obtained from the accumulator by one rounding shift with saturation. Where a fixed format would overflow, a block exponent is carried beside the data and folded into a later shift.

The reference model (``bfw_model.lane``) lists the program in issue order and executes it with the same rounding as the RTL, so the RTL is bit-accurate by construction. ``bfw_model.lane.precoder(h_i, h_q, lam)`` returns the 16 x 8 precoder and ``bfw_model.lane.precoder_float(h, lam)`` the floating-point precoder in the same output scale.

2. Number Formats
-----------------

The formats below give the real value of each stored integer. H\ :sub:`r` and G\ :sub:`r` = H\ :sub:`r` H\ :sub:`r`\ :sup:`H` + λ 2\ :sup:`-30` I are the estimate and regularized Gram matrix in real units, with H\ :sub:`r` = H 2\ :sup:`-15`.

======================  ===================  ==========================================================
Quantity                Storage              Real value
======================  ===================  ==========================================================
Estimate H              int16 I/Q            H 2\ :sup:`-15`
cfg_lambda              uint32               λ 2\ :sup:`-30`
Accumulator             int40 I/Q            sum of int16 x int16 products
Gram matrix G           int16 I/Q            g = G 2\ :sup:`-15` = G\ :sub:`r` 2\ :sup:`15-sg`
Cholesky factor L       int16 I/Q            l = L 2\ :sup:`-15`, g = l l\ :sup:`H`
Reciprocal pivot r(j)   int16 m(j), 4-bit e  1/l(j,j) = m(j) 2\ :sup:`e(j)-15`, m(j) in 2\ :sup:`14` .. 2\ :sup:`15`-1
Inverse factor Linv     int16 I/Q            l\ :sup:`-1` = Linv 2\ :sup:`F-15`
Inverse Gram Ginv       int16 I/Q            g\ :sup:`-1` = Ginv 2\ :sup:`si+2F-30`
Precoder W              int16 I/Q            W\ :sub:`r` = W 2\ :sup:`-12`
======================  ===================  ==========================================================

The block exponents are set per subband as follows.

========  ========================================================  =======
Exponent  Rule                                                      Range
========  ========================================================  =======
sg        bit length of the OR of the Gram diagonals, less 15       0 .. 22
e(j)      from the reciprocal square root (section 5)               1 .. 15
F         largest e(j) plus 1                                       2 .. 16
si        bit length of the OR of the Linv column norms, less 15    0 .. 20
sw        18 + sg - 2F - si, clamped                                0 .. 39
========  ========================================================  =======

The OR of a set of non-negative accumulators has the bit length of its largest member, so no comparator is needed. A negative sg or si is taken as 0.

3. Multiply-Accumulate and Writeback
------------------------------------

A step forms one of three products p, which is added to or subtracted from the accumulator. The first step of a dot product adds p to 0, or to λ for the Gram diagonal.

===========  ============================================  ==========================================
Step         Product p                                     Use
===========  ============================================  ==========================================
Multiply     a' b', a' = a or a*, b' = b or b*              every dot product
Load         a 2\ :sup:`15` (I and Q)                      brings a stored value into a sum
Wide load    (Q:I as 32-bit unsigned) 2\ :sup:`6`, real     restores a wide Gram diagonal
===========  ============================================  ==========================================

Conjugation changes only the signs with which the four real products are combined, so -32768 never has to be negated. The accumulator wraps at 40 bits. It cannot overflow because every dot product stays below 2\ :sup:`38` in magnitude: a Gram sum reaches 16 x 2\ :sup:`31` (plus λ < 2\ :sup:`32` on the diagonal), the wide load 2\ :sup:`38` - 2\ :sup:`6`, and every later sum at most 8 products of 2\ :sup:`31` plus a load of 2\ :sup:`30`.

The writeback is sat16(round(acc >>> s)) on I and Q separately, where round adds 2\ :sup:`s-1` before the arithmetic shift (halves round up) and sat16 clamps to -32768 .. 32767. The hardware shifts {acc, 0} right by s and then adds 1 and drops the last bit, which gives the same result for s = 0 .. 39. The wide writeback stores bits 37:6 of the real part, bits 21:6 in I and bits 37:22 in Q, without rounding.

4. Program
----------

The program below runs once per subband. Entry (i, j) of the register file, i >= j, is i(i+1)/2 + j. Upper-triangle elements are read as the conjugate of the lower one.

.. list-table:: Program of one subband
   :header-rows: 1
   :widths: 18 40 10 16 16

   * - Phase
     - Dot product
     - Steps
     - Writeback
     - Shift
   * - Row load
     - reads row 0 of H into the operand registers
     - 4
     - none
     -
   * - Gram diagonal
     - λ + sum_c H(u,c) H(u,c)*, u = 0 .. 7
     - 128
     - wide, OR into sg
     - 6, raw
   * - Gram off-diagonal
     - sum_c H(u,c) H(v,c)*, u = 7 .. 1, v < u
     - 448
     - G(u,v)
     - sg
   * - Gram to block
     - wide load of (u,u)
     - 8
     - G(u,u)
     - sg
   * - Cholesky pivot
     - G(j,j) - sum_k<j \|L(j,k)\|²
     - 36
     - r(j), e(j)
     - section 5
   * - Cholesky term
     - G(i,j) - sum_k<j L(i,k) L(j,k)*, j >= 1, i > j
     - 77
     - (i,j)
     - 15
   * - Cholesky scale
     - term x m(j)
     - 28
     - L(i,j)
     - 15 - e(j)
   * - Inverse term
     - sum_k=j..i-1 L(i,k) Linv(k,j), row by row, increasing j
     - 84
     - (i,j)
     - 15
   * - Inverse scale
     - -term x m(i)
     - 28
     - Linv(i,j)
     - 15 - e(i)
   * - Inverse diagonal
     - load of m(i) after row i
     - 8
     - Linv(i,i)
     - 15 + F - e(i)
   * - Column norms
     - sum_k>=a \|Linv(k,a)\|²
     - 36
     - OR into si
     -
   * - Inverse Gram
     - sum_k>=a Linv(k,a)* Linv(k,b), a = 0 .. 7, b <= a
     - 120
     - Ginv(a,b)
     - si
   * - Precoder
     - sum_v H(v,c)* Ginv(v,u), c = 0 .. 15, u = 0 .. 7
     - 1024
     - W(c,u)
     - sw

The Cholesky factor, its inverse and the inverse Gram matrix overwrite each other in place. For column j = 0 the terms are G(i,0) themselves, so the scale steps read them directly. The term of the inverse for column j overwrites L(i,j), which no later term of the row reads, and G\ :sup:`-1`\ (a,b) overwrites Linv(a,b), which no later dot product reads. The precoder is produced in the order of the output beats.

The shift of the precoder makes W = W\ :sub:`r` 2\ :sup:`12`, so W covers ±8. For estimates with an RMS of 2\ :sup:`11` LSB in I and Q and λ near 1% of the diagonal, the largest magnitude of a W component is about 8,600 (median over random channels) and 14,000 at most. Weaker estimates give a larger W, which saturates (section 7).

5. Reciprocal Square Root
-------------------------

The pivot d(j) = l(j,j)² is taken from the accumulator as X = acc 2\ :sup:`30` d(j), clamped to 1 .. 2\ :sup:`30`-1. With z = floor((30 - bitlength(X))/2), Y = X 4\ :sup:`z` lies in 2\ :sup:`28` .. 2\ :sup:`30`-1. Bits 29:23 of Y select one of 96 segments and bits 22:13 are the fraction f. The unit returns

   m = T - round(S f / 2\ :sup:`10`),   e = z + 1,

so that 1/sqrt(d) = m 2\ :sup:`e-15`. T is 2\ :sup:`14`/sqrt(x) at the start of the segment, lowered by half the largest chord error, and S is the drop of 2\ :sup:`14`/sqrt(x) over the segment (at most 500). Both are rounded to the nearest integer, and T is at most 2\ :sup:`15` - 1. The table is ``rtl/lane/lane_rsqrt_table.sv``, written by ``python3 -m bfw_model.rsqrt`` from model/. The largest relative error is 9.0 x 10\ :sup:`-5` (about 1.5 LSB of m), checked for every X below 5,000 and 200,000 random X.

The unit has six stages, each one register: clamp, normalize (pair leading-zero count and shift), table, two 10 x 5 partial products of S f, their sum rounded to the correction, subtract. The pivot registers (eight mantissas and exponents) take the result six clock edges after the accumulator takes the pivot. The largest exponent is kept in a register as the pivots arrive, and pivot 0 restarts it, so F is ready one cycle after the last pivot is written.

6. Pipeline and Schedule
------------------------

A step passes through the stages below, one cycle each. Cycle 0 is the cycle in which the sequencer issues it.

=======  ========================  ==================================================================================
Cycle    Stage                     Work
=======  ========================  ==================================================================================
0        issue                     scoreboard check on the one-hot operand selects
1        read                      register file or operand registers by one-hot select, or pivot (8:1)
2        multiply 1                sixteen 16 x 4 products, split on the nibbles of the second operand
3        multiply 2                four real products, two carry-save rows and one carry chain each
4        multiply 3                complex product, conjugation and negation as term inversions, load and wide paths
5        accumulate                40-bit add, writeback shift selected
6        shift                     arithmetic shift of {acc, 0}
7        round                     add 1, drop bit 0, saturate
8        write                     register file entry or precoder buffer
=======  ========================  ==================================================================================

A scoreboard holds one pending bit per register file entry and per pivot. The bit is set when the last step of the producing dot product issues and is cleared one cycle before the value is written, so a dependent step can issue 8 cycles after that last step (the write lands in cycle 8 and the dependent read is in its own cycle 1). A step that reads a pivot can issue 11 cycles after the last step of the pivot's dot product. The first step of the inverse waits until every pivot is written, because its shift uses F. The program orders the Cholesky terms of column j between the pivot j and its scale steps, which hides the reciprocal square root. The sums of the Cholesky pivot and the inverse terms take the most recently written operand last.

The measured schedule of one subband at one CMAC is given below (unit testbench, no stalls).

=====================  =====  ======  =======
Phase                  Steps  Cycles  Bubbles
=====================  =====  ======  =======
Row load and Gram      588    588     0
Cholesky               141    178     37
Inverse                120    173     53
Column norms, Ginv     156    156     0
Precoder               1024   1024    0
=====================  =====  ======  =======

From the cycle in which a subband's Gram phase starts to its last precoder beat takes 2,162 cycles. The next subband starts when the last precoder step has issued, while the pipeline and the precoder buffer still drain, so under full load a precoder leaves every 2,120 cycles.

The estimate words come from the compute bank into eight 128-bit operand registers. During the Gram phase words 0 to 3 hold row u and words 4 to 7 row v. During the precoder phase word v holds chains 4q .. 4q+3 of user v. A read is requested with the step that last uses the word it replaces, and the new word is in the operand register from the fifth cycle after that step's issue (request register, bank input register, macro, capture register, operand register), so neither phase stalls on a read. The row load before the Gram phase covers the first four reads, and the last eight inverse Gram steps fetch the first precoder block.

7. Accuracy
-----------

The fixed-point precoder was compared with ``precoder_float`` on 100 random channels per row (independent complex Gaussian I and Q, λ as a fraction of the mean Gram diagonal) with ``tests/unit/lane/accuracy.py``. The error is the energy of the difference over the energy of the floating-point precoder. Saturated counts I or Q components at ±32767.

=============  ======  =========  ==========  =========
RMS of I, Q    λ       Mean (dB)  Worst (dB)  Saturated
=============  ======  =========  ==========  =========
2\ :sup:`9`    0.1%    -45.7      -16.9       154
2\ :sup:`9`    1%      -50.1      -19.4       108
2\ :sup:`9`    10%     -68.5      -38.3       2
2\ :sup:`11`   0.1%    -65.9      -61.0       0
2\ :sup:`11`   1%      -66.1      -60.5       0
2\ :sup:`11`   10%     -68.3      -62.5       0
2\ :sup:`13`   0.1%    -63.6      -59.2       0
2\ :sup:`13`   1%      -63.7      -60.3       0
2\ :sup:`13`   10%     -63.7      -60.8       0
=============  ======  =========  ==========  =========

At an RMS of 2\ :sup:`9` the precoder exceeds the ±8 output range and saturates. The error elsewhere is set mainly by the 16-bit Gram matrix and inverse Gram matrix.

8. Lane Ports and Banks
-----------------------

Every lane port is registered at the port. The lane asserts ``est_ready`` only while the fill bank has room for the beat that may be taken in the current cycle and one more, because the lane sees the outcome one cycle later. A subband is 32 beats. ``est_abort`` discards the partial subband being written and increments ``sts_drops`` (a pulse with no partial subband is ignored). A beat that arrives with the abort starts the next subband.

The two banks swap when the compute bank has been read for the last time and the fill bank holds at least one complete subband. If the writer is within a subband at that point, it is held until no beat is in flight, and its n beats are copied to slot 0 of the new fill bank, each read from the old bank and written three cycles later. ``est_ready`` rises again n + 5 cycles after the swap, and the sequencer can start n + 1 cycles after it. The compute bank counts as read when the last estimate read of its last subband is issued, which is 256 cycles before that subband's precoder phase ends. λ is taken from ``cfg_lambda`` when a subband's Gram phase starts.

The precoder buffer holds one whole precoder of 32 beats. A precoder is sent only when all its beats are in the buffer, one beat a cycle through a register slice at the port, so with ``pc_ready`` held high it leaves in 32 cycles. The buffer gives the sequencer one credit per precoder entry (128 after reset) and returns four with every beat sent, and the sequencer holds back the precoder phase while no credit is left.

The lane has one multiply-accumulate unit, and the schedule above is written for it.

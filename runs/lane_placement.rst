Inversion Lane, First Placements
================================

1. Cause
--------

The first placement of the inversion lane (synthesis with the default ABC
script, no Booth recoding) missed setup by 239 ps at SS with scan flops, 5%
OCV and 30 ps uncertainty. All 182 failing endpoints were in the complex
multiply-accumulate unit, the pivot exponent maximum and the reciprocal
square root interpolation. The worst path ran from the first partial-product
register through a ripple chain of nine MAJx2 cells::

   Startpoint: u_cmac.ir_low[8]$_DFFE_PP_
   Endpoint:   u_cmac.product_im[34]$_DFFE_PP_
               1202.9   data arrival time
               -239.3   slack (VIOLATED)

2. Fix
------

Two changes followed. Synthesis took Booth multipliers and a two-round
delay-driven ABC script, which moved the unplaced netlist from -170.7 ps to
+144.2 ps for 10% more area. The RTL then split the 16x16 complex multiply
over three stages (sixteen 16x4 products, four real products, the complex
add), registered the accumulator's negate ahead of the 40-bit add, kept a
running maximum of the pivot exponents, split the interpolation product and
replaced the register file's binary read addresses with one-hot selects. The
model did not change. The schedule grew by 21 cycles.

3. Result
---------

The table lists placed figures at SS, ideal clocks.

============================== ========== ========== ========= ===========
Run                             WNS (ps)   TNS (ps)   Cells     Flops
============================== ========== ========== ========= ===========
First placement                 -239.3     -19,618    26,382    4,640
Booth and delay script          -12.1      -19.5      30,245    4,640
Re-pipelined RTL                +97.3      0          29,426    5,174
Re-pipelined, precoder buffer   +24.0      0          43,459    9,261
============================== ========== ========== ========= ===========

In the last run every register-to-register path keeps at least 78.7 ps. The
worst path is the pc_ready input into the output slice's 136 load enables
(+24.0 ps), against the 610 ps partition input budget. Hold and routed
parasitics were not part of these runs.

==============================================
Beamforming Weight Generator Interface
==============================================

1 Top-Level Ports
=================

The block has four streaming interfaces in the ``clk`` domain, an AXI4-Lite
slave in the ``aclk`` domain, and clock, reset and scan ports. Every data
and handshake port is registered in a flop placed at its edge, so no path
runs from an input port to an output port. The ports are listed below.

==================== ===== ===== ================== ====== =========
Port                 Dir   Width Clock              Edge   Budget
                                                           (ps)
==================== ===== ===== ================== ====== =========
``clk``              in    1                        west
``aclk``             in    1                        west
``rst_n``            in    1     ``clk``, async     west   1,017.25
``aresetn``          in    1     ``aclk``, async    west   1,017.25
``scan_en``          in    1     static             west   410
``test_mode``        in    1     static             west   410
``scan_in``          in    24    ``clk``, [23]      west   410
                                 ``aclk``
``scan_out``         out   24    ``clk``, [23]      west   410
                                 ``aclk``
``est_valid``        in    1     ``clk``            west   410
``est_ready``        out   1     ``clk``            west   410
``est_data``         in    128   ``clk``            west   410
``est_tag``          in    8     ``clk``            west   410
``s_axi_awvalid``    in    1     ``aclk``           west   1,120
``s_axi_awready``    out   1     ``aclk``           west   1,120
``s_axi_awaddr``     in    16    ``aclk``           west   1,120
``s_axi_wvalid``     in    1     ``aclk``           west   1,120
``s_axi_wready``     out   1     ``aclk``           west   1,120
``s_axi_wdata``      in    32    ``aclk``           west   1,120
``s_axi_wstrb``      in    4     ``aclk``           west   1,120
``s_axi_bvalid``     out   1     ``aclk``           west   1,120
``s_axi_bready``     in    1     ``aclk``           west   1,120
``s_axi_bresp``      out   2     ``aclk``           west   1,120
``s_axi_arvalid``    in    1     ``aclk``           west   1,120
``s_axi_arready``    out   1     ``aclk``           west   1,120
``s_axi_araddr``     in    16    ``aclk``           west   1,120
``s_axi_rvalid``     out   1     ``aclk``           west   1,120
``s_axi_rready``     in    1     ``aclk``           west   1,120
``s_axi_rdata``      out   32    ``aclk``           west   1,120
``s_axi_rresp``      out   2     ``aclk``           west   1,120
``beam_valid``       in    1     ``clk``            north  460
``beam_ready``       out   1     ``clk``            north  460
``beam_data``        in    32    ``clk``            north  460
``elem_valid``       out   1     ``clk``            south  510
``elem_ready``       in    1     ``clk``            south  510
``elem_data``        out   160   ``clk``            south  510
``pc_valid``         out   1     ``clk``            east   460
``pc_ready``         in    1     ``clk``            east   460
``pc_data``          out   136   ``clk``            east   460
==================== ===== ===== ================== ====== =========

A budget is the external delay that the SDC sets in func, as input delay or
maximum output delay, counted from the mean clock arrival at the registers
of the port's clock. The reset pins have no external delay, and their
budget is the maximum delay from the pin to its synchronizer, one ``clk``
period. The AXI4-Lite budget is part of the 2,034.5 ps ``aclk`` period.
The minimum external delay is 0 on every port. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. In shift the reset pins,
``scan_en`` and ``test_mode`` are held constant, and every other port gets
an external delay of 2 ns of the 10 ns period. The slave has no AxPROT
ports. The scan bit allocation is given in Specification, section 5.

2 Transfers
===========

A transfer on a valid/ready interface takes place at a rising edge at which
valid and ready are both high. Once valid is high, it stays high and the
data stay unchanged until the transfer. The block keeps this rule on its
outputs as well, except that a reset of the port's domain clears its valid
outputs. The AXI4-Lite slave follows the AXI4-Lite protocol, with the
ordering restrictions of section 4.

A subband is sent as 32 estimate beats in order with one tag, and a precoder
leaves as 32 beats in order with the tag of its subband. A beam request
gives four element beats in order, and requests are answered in the order
in which they were accepted.

3 Data Formats
==============

3.1 Estimate Beat
-----------------

H holds 8 users by 16 RF chains of complex samples with 16-bit signed I and
Q (two's complement, Q1.15). Beat b (0 to 31) holds user b / 4 (integer
division) and the four chains 4(b mod 4) to 4(b mod 4) + 3. The fields of a
beat are as follows, for sample s from 0 to 3.

======================= ======================================================
Field                   Bits
======================= ======================================================
Sample s, I             ``est_data[32s+15:32s]``
Sample s, Q             ``est_data[32s+31:32s+16]``
Chain of sample s       4(b mod 4) + s
Subband tag             ``est_tag[7:0]``, equal on all 32 beats
======================= ======================================================

3.2 Precoder Beat
-----------------

W = Hᴴ(HHᴴ + λI)⁻¹ holds 16 chains by 8 users. Beat b (0 to 31) holds chain
b / 2 and the four users 4(b mod 2) to 4(b mod 2) + 3. The fields are as
follows.

======================= ======================================================
Field                   Bits
======================= ======================================================
Sample s, I             ``pc_data[32s+15:32s]``, 16-bit signed
Sample s, Q             ``pc_data[32s+31:32s+16]``, 16-bit signed
User of sample s        4(b mod 2) + s
Subband tag             ``pc_data[135:128]``
======================= ======================================================

The scaling of W is fixed by the reference model and is described in the
Inversion Lane Arithmetic document.

3.3 Beam Request
----------------

A beam request is one 32-bit word on ``beam_data`` with the following
fields.

=========== ===================== ===========================================
Bits        Field                 Meaning
=========== ===================== ===========================================
[7:0]       beam index            codebook entry, 0 to 255
[9:8]       panel                 panel, 0 to 3
[11:10]     element group         64-element quarter of the panel
[15:12]     gain                  requested amplitude, 0 to 15
[21:16]     offset                common phase offset, modulo 64
[31:22]     reserved              ignored
=========== ===================== ===========================================

3.4 Element Beat
----------------

A request gives four beats t = 0 to 3. Beat t covers codebook elements
k = 16t + e for e from 0 to 15 and uses calibration row
16·panel + 4·group + t. Element e of the beat is ``elem_data[10e+9:10e]``
with the following fields.

=========== ===========================================================
Bits        Value
=========== ===========================================================
[5:0]       (codebook phase of element k + calibration phase of element
            e + offset) mod 64
[9:6]       (calibration gain of element e x request gain + 8) >> 4
=========== ===========================================================

4 Registers
===========

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Address bits
[1:0] are ignored. The register map is as follows.

=================== ============= ======= ============= =====================================
Address             Name          Access  Reset         Content
=================== ============= ======= ============= =====================================
0x0000              ID            RO      0x4246_5701   block identifier and revision
0x0004              LAMBDA        RW      0x0001_0000   regularization term λ
0x0008              STATUS        RO      0             [3:0] lane busy, [4] analog busy
0x0010 to 0x001C    DROPS0 to 3   RO      0             [15:0] partial subbands dropped by
                                                        lane 0 to 3, wrapping
0x0020              SUBBANDS      RO      0             subbands opened
0x0024              PRECODERS     RO      0             precoders sent at ``pc_*``
0x0028              BEAMS         RO      0             beam requests accepted at ``beam_*``
0x4000 to 0x7FFF    CODEBOOK      RW                    codebook window, section 5
0x8000 to 0x87FF    CALIBRATION   RW                    calibration window, section 5
=================== ============= ======= ============= =====================================

Unused register bits read as 0. LAMBDA is a 32-bit unsigned value in units of
the Gram accumulator LSB (2⁻³⁰ when H is read as Q1.15). It is added to each
diagonal entry of the Gram matrix before normalization. LAMBDA is held only
in the ``clk`` domain and is reset by ``rst_n`` alone. A read returns the
value that the next Gram phase to start will latch. Lane busy bit k is 1
while lane k stores, computes or sends any subband. Analog busy is 1 while a
beam request has been accepted and its fourth element beat has not been
sent. SUBBANDS counts every subband at its opening (Specification, section
8), including those later aborted. PRECODERS counts at the transfer of the
32nd beat. SUBBANDS, PRECODERS and BEAMS wrap at 32 bits. All counters and
status bits live in the ``clk`` domain, and each register access is carried
into the ``clk`` domain and answered from there. The ``clk`` side answers a register access four ``clk``
cycles after it takes the request: decode, execute, and one cycle in which
the read multiplexer's output is registered, since its sources lie across
the die. A memory window read is answered once the analog partition returns
the word. The AXI port leaves read and write latency free.

A register shows an event at the pins within the delays below, in ``clk``
cycles after the edge of the event. A read whose value (section 7) is taken
later includes the event.

=================== ============================================== ==================
Register            Event                                          Delay
=================== ============================================== ==================
BEAMS               transfer of a request at ``beam_*``            at most 6
PRECODERS           transfer of the 32nd beat of a precoder at     at most 6
                    ``pc_*``
SUBBANDS            opening of a subband (Specification, section   at most 6
                    8)
DROPS0 to 3         the opening of the subband whose first beat    at most 6
                    aborts the partial one (Specification,
                    section 8)
Lane busy k, rise   the opening of a subband for lane k            at most 8
                    (Specification, section 8)
Lane busy k, fall   the last precoder of lane k at ``pc_*``        from its 30th beat
                                                                   to 9 cycles after
                                                                   its 32nd
Analog busy, rise   transfer of a request at ``beam_*``            at most 8
Analog busy, fall   the last request's element words at ``elem_*`` from the first
                                                                   beat to 9 cycles
                                                                   after the fourth
=================== ============================================== ==================

Accesses follow these rules:

1. A response is OKAY (0b00) or SLVERR (0b10). A read with SLVERR returns 0.
2. An access to an unmapped address gets SLVERR and has no effect.
3. A write to a read-only register is ignored and gets OKAY.
4. A write to LAMBDA honours the byte strobes.
5. A write to a memory window with ``wstrb`` other than 0xF gets SLVERR and
   writes nothing.
6. The slave serves one access at a time. It accepts AW and W, in either
   order or together, or it accepts AR. It accepts nothing more until the
   response has been taken.
7. When AR and a write (AW or W) both wait for the slave, the write is
   served first, unless AR was requested at an earlier ``aclk`` edge than the
   write while the slave was idle. In that case either can be served first.
   The slave is idle from the edge at which its last response is taken, or at
   which it leaves reset, until it raises a ready.

5 Memory Windows
================

The codebook window holds 256 entries of 384 bits, each as 12 words. Word w
(0 to 11) of entry n is at byte address 0x4000 + 4(16n + w) and holds bits
[32w+31:32w] of the entry. Words 12 to 15 of each entry are unmapped. The
phase of element k (0 to 63) is bits [6k+5:6k] of the entry, so the phases of
elements 21 and 42 straddle two words. Codebook macro m (0 to 2) stores
bits [128m+127:128m], which are words 4m to 4m + 3.

The calibration window holds 64 rows of 256 bits, each as 8 words. Word w
(0 to 7) of row r is at byte address 0x8000 + 4(8r + w) and holds bits
[32w+31:32w] of the row. Element e (0 to 15) of a row is bits
[16e+15:16e], so word w holds element 2w in its low half and element 2w + 1
in its high half. Each element field is laid out as follows.

=========== ==================== ===========================================
Bits        Field                Use
=========== ==================== ===========================================
[5:0]       phase correction     added to the element phase
[9:6]       gain code            multiplied by the request gain
[15:10]     reserved             stored and read back, otherwise ignored
=========== ==================== ===========================================

A write to a window goes to a staging register in the analog partition, one
for the codebook and one for calibration. A write of the last word (codebook
word 11, calibration word 7) stores that word and writes the whole staged
entry or row to the macros at the address of that last word, in one cycle.
Writes of other words only update the staging register. The staging
registers are not reset and serve all entries in turn, so software writes
all words of an entry or row before its last word. A read returns the word
stored in the macro, not the staging register.

6 Partition Ports
=================

Every partition port is registered inside the partition at the port. The
budgets of these ports are derived in Specification, section 12. Each
partition also has ``clk``, a synchronous ``rst_n``, ``scan_en``,
``scan_in[3:0]`` and ``scan_out[3:0]``. The scan ports are unconnected in the
partition RTL and are stitched by the flow.

6.1 Inversion Lane
------------------

Each instance ``u_lane0`` to ``u_lane3`` has the following functional ports.

==================== ===== ===== =================================================
Port                 Dir   Width Meaning
==================== ===== ===== =================================================
``est_valid``        in    1     estimate beat valid
``est_ready``        out   1     lane can take a beat
``est_data``         in    128   estimate beat, section 3.1
``est_tag``          in    8     subband tag
``est_abort``        in    1     one-cycle pulse, discard the partial subband
                                 being written and count it
``pc_valid``         out   1     precoder beat valid
``pc_ready``         in    1     merge can take a beat
``pc_data``          out   136   precoder beat, section 3.2
``cfg_lambda``       in    32    LAMBDA from the top's ``clk`` register
``sts_drops``        out   16    partial subbands discarded, wrapping
``sts_busy``         out   1     a subband is stored, computed or sent
==================== ===== ===== =================================================

6.2 Analog Weight Partition
---------------------------

The instance ``u_analog`` has the following functional ports.

==================== ===== ===== =================================================
Port                 Dir   Width Meaning
==================== ===== ===== =================================================
``beam_valid``       in    1     beam request valid
``beam_ready``       out   1     partition can take a request
``beam_data``        in    32    beam request, section 3.3
``elem_valid``       out   1     element beat valid
``elem_ready``       in    1     top can take a beat
``elem_data``        out   160   element beat, section 3.4
``mem_req``          in    1     memory access, one cycle
``mem_we``           in    1     1 for a write
``mem_addr``         in    13    word address
``mem_wdata``        in    32    write data
``mem_rdata``        out   32    read data
``mem_rvalid``       out   1     read data valid, one cycle
==================== ===== ===== =================================================

The top raises ``mem_req`` for one cycle for each access, together with
``mem_we``, ``mem_addr`` and ``mem_wdata``. The partition never stalls an
access. A read returns ``mem_rdata`` with ``mem_rvalid`` high for one cycle
a fixed number of cycles later, which the partition RTL states, and the top
waits for ``mem_rvalid`` rather than counting. A write gives no reply. The
top issues one access at a time, waits for ``mem_rvalid`` after a read, and
leaves at least two cycles between writes. The word address is mapped as
follows.

=============== =============== =========================================
``mem_addr``    Codebook        Calibration
=============== =============== =========================================
[12]            0               1
[11:4]          entry           [11:9] are 0, [8:3] row
[3:0]           word, 0 to 11   [2:0] word, 0 to 7
=============== =============== =========================================

7 Requests That Meet
====================

Where two requests can meet on one address or resource, the outcome is as
follows. An order stated as free may differ from run to run, and a testbench
must accept any of its outcomes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Memory access and beam read on one macro in one cycle
     - The memory access takes the macro at once. The beam pipeline stalls
       for that cycle, and its element words are unchanged but one cycle
       later.
   * - Codebook entry rewritten while beams use it
     - Each request sees the whole old entry or the whole new one. A request
       accepted after the write response of the last word sees the new
       entry. A request whose first element beat was sent before that write
       was accepted sees the old entry.
   * - Calibration row rewritten while beams use it
     - Each beat sees the whole old row or the whole new one, with the same
       timing as a codebook entry. Beats of one request may differ in this.
   * - LAMBDA written during a computation
     - A subband uses the value latched when its Gram phase starts. A
       subband whose last estimate beat is accepted after the write response
       uses the new value. A subband whose first precoder beat was sent
       before the write was accepted uses the old value. Between these, either
       is used, and the whole subband uses one of them.
   * - Two subbands with one tag
     - Both go to the same lane and their precoders leave in arrival order.
   * - Estimates while the banks of the chosen lane are full
     - ``est_ready`` is low until the lane has room. No beat is lost, and
       the subbands behind it wait.
   * - Tag change before beat 32
     - The partial subband is discarded and counted in the DROPS register
       of the lane that received it, and the new beat opens a subband.
   * - Precoders of different lanes
     - The order is free. Precoders are never interleaved.
   * - AR and a write (AW or W) both waiting for the slave
     - The write is served first, unless AR was requested at an earlier edge
       while the slave was idle. In that case the order is free.
   * - AW before W, W before AW, or both together
     - All three are accepted. The write takes place once both are in.
   * - Counter or status read while it changes
     - The value of one cycle between the acceptance of AR and the
       response.
   * - Read of a window word whose entry is being staged
     - The read returns the macro content, which changes only at the
       commit.
   * - ``rst_n`` alone during an AXI4-Lite access
     - A response already presented (``bvalid`` or ``rvalid`` high) is held
       unchanged until taken. An access not yet answered is finished with
       SLVERR once the ``aclk`` side sees the ``clk`` domain in reset. A write
       finished in this way may or may not have taken effect.
   * - ``aresetn`` alone during an AXI4-Lite access
     - The access is discarded with no response, and the ``clk`` side drops
       any result that it holds for it. No stale response follows the reset.
       A write already carried into the ``clk`` domain may take effect.
   * - An access in the first cycle after a reset ends
     - The ready outputs stay low until both domains are out of reset and
       the ``clk`` side holds no state from a discarded access. The access
       is then served normally.

// ---------------------------------------------------------------------------
// counter_tb.sv : the register file's event counters against plain counters
// ---------------------------------------------------------------------------
// Each counter is built as two halves with a registered carry. The bench
// pulses the three event inputs at random for 300,000 cycles, so that each
// low half wraps at least twice, and compares every counter in every cycle
// with a plain 32-bit count of the same pulses. +break=1 drops one pulse
// from the reference, and the run must then fail.
module counter_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic subband_started = 1'b0;
  logic precoder_sent = 1'b0;
  logic beam_accepted = 1'b0;
  logic [31:0] reference [3];
  logic [31:0] reply_rdata;
  logic [31:0] lambda;
  logic [31:0] mem_wdata;
  logic [12:0] mem_addr;
  logic reply, reply_error, regs_busy, mem_req, mem_we;
  int errors = 0;
  int wraps = 0;
  int broken = 0;

  always #5 clk = ~clk;

  top_regs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (1'b0),
    .request_write   (1'b0),
    .request_addr    (16'd0),
    .request_wdata   (32'd0),
    .request_wstrb   (4'd0),
    .reply           (reply),
    .reply_error     (reply_error),
    .reply_rdata     (reply_rdata),
    .regs_busy       (regs_busy),
    .lambda          (lambda),
    .lane_busy       (4'd0),
    .lane_drops      ('0),
    .analog_busy     (1'b0),
    .subband_started (subband_started),
    .precoder_sent   (precoder_sent),
    .beam_accepted   (beam_accepted),
    .mem_req         (mem_req),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_rdata       (32'd0),
    .mem_rvalid      (1'b0)
  );

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("break=%d", broken)) broken = 0;
    void'($urandom(seed));
    reference[0] = 0;
    reference[1] = 0;
    reference[2] = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 300000; cycle++) begin
      @(posedge clk);
      #1;
      // Compare what the last edge made of the pulses before it
      if (dut.subbands !== reference[0] || dut.precoders !== reference[1] || dut.beams !== reference[2]) begin
        if (errors < 5) begin
          $display("counter_tb: cycle %0d: counters %h %h %h, expected %h %h %h", cycle,
                   dut.subbands, dut.precoders, dut.beams, reference[0], reference[1], reference[2]);
        end
        errors++;
      end
      if (dut.precoders[15:0] == 16'hffff && precoder_sent) wraps++;  // pulse of the edge ahead
      // New pulses, mostly high so that the halves wrap within the run
      subband_started = ($urandom % 8) != 0;
      precoder_sent   = ($urandom % 8) != 0;
      beam_accepted   = ($urandom % 4) != 0;
      if (subband_started) reference[0] = reference[0] + 1;
      if (precoder_sent && !(broken != 0 && cycle == 200000)) reference[1] = reference[1] + 1;
      if (beam_accepted) reference[2] = reference[2] + 1;
    end
    $display("counter_tb: counters %h %h %h after 300000 cycles, %0d carries into the upper half of PRECODERS",
             dut.subbands, dut.precoders, dut.beams, wraps);
    if (errors == 0 && wraps >= 2) $display("counter_tb: PASS");
    else $display("counter_tb: FAIL (%0d cycles differ, %0d carries)", errors, wraps);
    $finish;
  end
endmodule

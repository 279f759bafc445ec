// ---------------------------------------------------------------------------
// tb_lane.sv : inversion lane testbench against the reference model
// ---------------------------------------------------------------------------
module tb_lane;

  localparam int MaxStimulus = 8192;
  localparam int MaxBeats    = 4096;
  localparam int MaxCycles   = 1_000_000;
  localparam int StreamCount = 20;

  localparam logic [3:0] OpBeat   = 4'd0;
  localparam logic [3:0] OpAbort  = 4'd1;
  localparam logic [3:0] OpLambda = 4'd2;
  localparam logic [3:0] OpDrain  = 4'd3;
  localparam logic [3:0] OpWait   = 4'd4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         est_valid = 1'b0;
  logic         est_ready;
  logic [127:0] est_data = '0;
  logic [7:0]   est_tag = '0;
  logic         est_abort = 1'b0;
  logic         pc_valid;
  logic         pc_ready = 1'b0;
  logic [135:0] pc_data;
  logic [31:0]  cfg_lambda = 32'h0001_0000;
  logic [15:0]  sts_drops;
  logic         sts_busy;
  logic [3:0]   scan_out;

  inversion_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .est_data   (est_data),
    .est_tag    (est_tag),
    .est_abort  (est_abort),
    .pc_valid   (pc_valid),
    .pc_ready   (pc_ready),
    .pc_data    (pc_data),
    .cfg_lambda (cfg_lambda),
    .sts_drops  (sts_drops),
    .sts_busy   (sts_busy)
  );

  always #1 clk = !clk;

  // ---------------------------------------------------------------------------
  // Vectors and options
  // ---------------------------------------------------------------------------

  logic [139:0] stimulus [MaxStimulus];
  logic [135:0] expected [MaxBeats];
  logic [31:0]  counts [2];
  int           stimulus_count;
  int           expected_count;
  int           est_pause;
  int           pc_stall;
  int           seed;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = ".";
    end
    if (!$value$plusargs("est_pause=%d", est_pause)) begin
      est_pause = 0;
    end
    if (!$value$plusargs("pc_stall=%d", pc_stall)) begin
      pc_stall = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({path, "/stimulus.hex"}, stimulus);
    $readmemh({path, "/expected.hex"}, expected);
    $readmemh({path, "/counts.hex"}, counts);
    stimulus_count = int'(counts[0]);
    expected_count = int'(counts[1]);
    void'($urandom(seed));
    $display("tb_lane: %0d stimulus records, %0d expected beats, est_pause %0d%%, pc_stall %0d%%",
             stimulus_count, expected_count, est_pause, pc_stall);
  end

  // ---------------------------------------------------------------------------
  // Cycle count and reset
  // ---------------------------------------------------------------------------

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 20) begin
      rst_n <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate source
  // ---------------------------------------------------------------------------

  int  index = 0;
  int  wait_left = 0;
  int  received = 0;
  int  idle_cycles = 0;
  bit  source_done = 1'b0;

  always @(posedge clk) begin
    logic [3:0] op;

    est_abort <= 1'b0;
    idle_cycles <= sts_busy ? 0 : idle_cycles + 1;

    if (est_valid && est_ready) begin
      index++;
      est_valid <= 1'b0;
    end

    if (!rst_n || cycle < 40) begin
      // wait for reset
    end else if (wait_left > 0) begin
      wait_left <= wait_left - 1;
    end else if (index >= stimulus_count) begin
      source_done <= 1'b1;
    end else if (!(est_valid && !est_ready)) begin
      op = stimulus[index][139:136];
      case (op)
        OpBeat: begin
          if (est_pause > 0 && $urandom_range(99) < est_pause) begin
            est_valid <= 1'b0;
          end else begin
            est_valid <= 1'b1;
            est_tag   <= stimulus[index][135:128];
            est_data  <= stimulus[index][127:0];
          end
        end
        OpAbort: begin
          est_valid <= 1'b0;
          est_abort <= 1'b1;
          index++;
        end
        OpLambda: begin
          est_valid  <= 1'b0;
          cfg_lambda <= stimulus[index][31:0];
          index++;
        end
        OpDrain: begin
          est_valid <= 1'b0;
          if (received >= 32 * int'(stimulus[index][31:0]) && idle_cycles > 4) begin
            index++;
          end
        end
        OpWait: begin
          est_valid <= 1'b0;
          wait_left <= int'(stimulus[index][31:0]);
          index++;
        end
        default: begin
          $display("tb_lane: ERROR bad stimulus record %0d", index);
          $finish;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Precoder sink and checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int starts [$];
  int lasts [$];

  always @(posedge clk) begin
    if (rst_n && dut.u_sequencer.start) begin
      starts.push_back(cycle);
    end
  end

  always @(posedge clk) begin
    if (pc_valid && pc_ready) begin
      if (received >= expected_count) begin
        if (errors < 10) begin
          $display("tb_lane: ERROR unexpected beat %0d: %h", received, pc_data);
        end
        errors++;
      end else if (pc_data !== expected[received]) begin
        if (errors < 10) begin
          $display("tb_lane: ERROR precoder %0d beat %0d\n  got      %h\n  expected %h",
                   received / 32, received % 32, pc_data, expected[received]);
        end
        errors++;
      end
      if (received % 32 == 31) begin
        lasts.push_back(cycle);
      end
      received++;
    end
    pc_ready <= rst_n && !(pc_stall > 0 && $urandom_range(99) < pc_stall);
  end

  // ---------------------------------------------------------------------------
  // Optional trace of register file writes
  // ---------------------------------------------------------------------------

  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && dut.u_cmac.wb_valid) begin
      $display("WB %0d %h", dut.u_cmac.wb_addr, dut.u_cmac.wb_data);
    end
    if (trace && dut.u_sequencer.step_issue
        && dut.u_sequencer.phase != $past(dut.u_sequencer.phase)) begin
      $display("PHASE %0d %0d", cycle, dut.u_sequencer.phase);
    end
    if (trace && dut.u_cmac.out_valid) begin
      $display("OUT %h", dut.u_cmac.out_data);
    end
  end

  // ---------------------------------------------------------------------------
  // End of test
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (source_done && received >= expected_count && idle_cycles > 8) begin
      int latency_min;
      int latency_max;
      int interval_min;
      int interval_max;
      latency_min  = MaxCycles;
      latency_max  = 0;
      interval_min = MaxCycles;
      interval_max = 0;
      for (int n = 0; n < lasts.size() && n < starts.size(); n++) begin
        latency_min = (lasts[n] - starts[n] < latency_min) ? lasts[n] - starts[n] : latency_min;
        latency_max = (lasts[n] - starts[n] > latency_max) ? lasts[n] - starts[n] : latency_max;
      end
      for (int n = 2; n < StreamCount && n < lasts.size(); n++) begin
        interval_min = (lasts[n] - lasts[n-1] < interval_min) ? lasts[n] - lasts[n-1] : interval_min;
        interval_max = (lasts[n] - lasts[n-1] > interval_max) ? lasts[n] - lasts[n-1] : interval_max;
      end
      $display("tb_lane: precoders %0d, drops %0d, cycles %0d", received / 32, sts_drops, cycle);
      $display("FIGURE gram_to_last_beat_cycles min %0d max %0d", latency_min, latency_max);
      $display("FIGURE precoder_interval_cycles min %0d max %0d", interval_min, interval_max);
      if (errors == 0 && received == expected_count && sts_drops == 16'd2 && scan_out == 4'd0) begin
        $display("tb_lane: PASS");
      end else begin
        $display("tb_lane: FAIL, %0d mismatches, drops %0d", errors, sts_drops);
      end
      $finish;
    end
    if (cycle > MaxCycles) begin
      $display("tb_lane: FAIL, timeout at stimulus %0d of %0d, %0d of %0d beats",
               index, stimulus_count, received, expected_count);
      $finish;
    end
  end

endmodule

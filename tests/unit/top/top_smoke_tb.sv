// ---------------------------------------------------------------------------
// top_smoke_tb.sv : top level smoke bench with partition stand-ins
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module top_smoke_tb;

  localparam int HALF_PERIOD = 509;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  logic         est_valid;
  logic         est_ready;
  logic [127:0] est_data;
  logic [7:0]   est_tag;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         beam_valid;
  logic         beam_ready;
  logic [31:0]  beam_data;
  logic         elem_valid;
  logic         elem_ready;
  logic [159:0] elem_data;
  logic         pc_valid;
  logic         pc_ready;
  logic [135:0] pc_data;

  integer       errors;
  integer       cycle;
  integer       clk_edges;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks change in one process with blocking assignments, so an aclk
  // flop samples clk flops before their update, as the synchronous pair does.
  initial begin
    clk       = 1'b0;
    aclk      = 1'b0;
    clk_edges = 0;
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      aclk = (clk_edges % 2 == 0);
      clk_edges = clk_edges + 1;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  bfw_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_tag       (est_tag),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .beam_valid    (beam_valid),
    .beam_ready    (beam_ready),
    .beam_data     (beam_data),
    .elem_valid    (elem_valid),
    .elem_ready    (elem_ready),
    .elem_data     (elem_data),
    .pc_valid      (pc_valid),
    .pc_ready      (pc_ready),
    .pc_data       (pc_data)
  );

  task automatic fail(input string message);
    errors = errors + 1;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe, input integer order, output logic [1:0] resp);
    logic aw_done;
    logic w_done;
    integer guard;
    aw_done = 1'b0;
    w_done  = 1'b0;
    guard   = 0;
    s_axi_awaddr = addr;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid  = (order != 1);
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      #1;
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (order == 1 && aw_done && !w_done) s_axi_wvalid = 1'b1;
      if (order == 2 && w_done && !aw_done) s_axi_awvalid = 1'b1;
      guard = guard + 1;
      if (guard > 400) begin
        fail($sformatf("write %h not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
    s_axi_bready = 1'b1;
    guard = 0;
    do begin
      @(posedge aclk);
      guard = guard + 1;
    end while (!s_axi_bvalid && guard < 400);
    resp = s_axi_bresp;
    if (guard >= 400) begin
      fail($sformatf("write %h got no response", addr));
    end
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    integer guard;
    guard = 0;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge aclk);
      guard = guard + 1;
    end while (!s_axi_arready && guard < 400);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    guard = 0;
    do begin
      @(posedge aclk);
      guard = guard + 1;
    end while (!s_axi_rvalid && guard < 400);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    if (guard >= 400) begin
      fail($sformatf("read %h got no response", addr));
    end
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (data !== value || resp !== expected_resp) begin
      fail($sformatf("read %h gave %h/%0d, expected %h/%0d", addr, data, resp, value, expected_resp));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic [3:0] strobe, input integer order, input logic [1:0] expected_resp);
    logic [1:0] resp;
    axi_write(addr, value, strobe, order, resp);
    if (resp !== expected_resp) begin
      fail($sformatf("write %h gave %0d, expected %0d", addr, resp, expected_resp));
    end
  endtask

  // ==========================================================================
  // Estimates and precoder scoreboard
  // ==========================================================================
  logic [7:0] expected_tag  [0:1023];
  integer     expected_seq  [0:1023];
  logic       expected_seen [0:1023];
  integer     expected_count;
  integer     sequence_next;
  integer     received_precoders;
  integer     pc_beat;
  integer     pc_entry;
  logic       pc_random;
  logic       pc_hold;
  logic [3:0] output_lanes [0:1023];
  logic [3:0] tag_lanes [0:255];

  function automatic logic [127:0] estimate_word(input integer seq, input integer beat, input logic [7:0] tag);
    return {seq[31:0], beat[31:0], 24'h5EB000, tag, 32'hC0DE_0000 ^ seq[31:0]};
  endfunction

  task automatic send_beats(input logic [7:0] tag, input integer beats, input logic complete);
    integer seq;
    seq = sequence_next;
    sequence_next = sequence_next + 1;
    if (complete) begin
      expected_tag[expected_count]  = tag;
      expected_seq[expected_count]  = seq;
      expected_seen[expected_count] = 1'b0;
      expected_count = expected_count + 1;
    end
    for (int beat = 0; beat < beats; beat++) begin
      est_valid = 1'b1;
      est_tag   = tag;
      est_data  = estimate_word(seq, beat, tag);
      do begin
        @(posedge clk);
      end while (!est_ready);
      #1;
    end
    est_valid = 1'b0;
  endtask

  task automatic wait_precoders(input integer count);
    integer guard;
    guard = 0;
    while (received_precoders < count && guard < 200000) begin
      @(posedge clk);
      guard = guard + 1;
    end
    if (received_precoders < count) begin
      fail($sformatf("%0d of %0d precoders received", received_precoders, count));
    end
  endtask

  always @(posedge clk) begin
    if (pc_valid && pc_ready) begin
      if (pc_beat == 0) begin
        pc_entry = -1;
        for (int entry = 0; entry < expected_count; entry++) begin
          if (pc_entry < 0 && !expected_seen[entry] && expected_tag[entry] == pc_data[135:128]) begin
            pc_entry = entry;
          end
        end
        output_lanes[received_precoders] = tag_lanes[pc_data[135:128]];
        if (pc_entry < 0 || expected_seq[pc_entry] != pc_data[127:96]) begin
          fail($sformatf("precoder tag %h seq %0d not expected next", pc_data[135:128], pc_data[127:96]));
        end else begin
          expected_seen[pc_entry] = 1'b1;
        end
      end
      if (pc_entry >= 0 && pc_data !== {expected_tag[pc_entry], estimate_word(expected_seq[pc_entry], pc_beat, expected_tag[pc_entry])}) begin
        fail($sformatf("precoder beat %0d wrong: %h", pc_beat, pc_data));
      end
      if (pc_beat == 31) begin
        received_precoders = received_precoders + 1;
        pc_beat = 0;
      end else begin
        pc_beat = pc_beat + 1;
      end
    end
  end

  always @(negedge clk) begin
    pc_ready <= pc_hold ? 1'b0 : pc_random ? ($urandom % 4 != 0) : 1'b1;
  end

  // ==========================================================================
  // Beam requests and element words
  // ==========================================================================
  logic [31:0] beam_sent [0:255];
  integer      beam_accept_cycle [0:255];
  integer      beams_accepted;
  integer      elem_request;
  integer      elem_beat;
  integer      beam_latency;
  integer      elem_first_cycle;

  always @(posedge clk) begin
    if (beam_valid && beam_ready) begin
      beam_sent[beams_accepted]         = beam_data;
      beam_accept_cycle[beams_accepted] = cycle;
      beams_accepted = beams_accepted + 1;
    end
    if (elem_valid && elem_first_cycle < 0) begin
      elem_first_cycle = cycle - 1;
    end
    if (elem_valid && elem_ready) begin
      if (elem_request >= beams_accepted) begin
        fail("element word with no request");
      end else if (elem_data[31:0] !== beam_sent[elem_request] || elem_data[33:32] !== 2'(elem_beat) || elem_data[159:34] !== '0) begin
        fail($sformatf("element word %0d.%0d wrong: %h", elem_request, elem_beat, elem_data));
      end
      if (elem_request == 0 && elem_beat == 0) begin
        beam_latency = elem_first_cycle - beam_accept_cycle[0];
      end
      if (elem_beat == 3) begin
        elem_beat    = 0;
        elem_request = elem_request + 1;
      end else begin
        elem_beat = elem_beat + 1;
      end
    end
  end

  // ==========================================================================
  // Partition reset and tag placement monitors
  // ==========================================================================
  logic       partitions_in_reset;

  assign partitions_in_reset = !dut.u_lane0.rst_q || !dut.u_lane1.rst_q || !dut.u_lane2.rst_q ||
                               !dut.u_lane3.rst_q || !dut.u_analog.rst_q;

  always @(posedge clk) begin
    if (partitions_in_reset && (s_axi_awready || s_axi_wready || s_axi_arready || est_ready || beam_ready)) begin
      fail("a port is ready while a partition is in reset");
    end
    if (dut.u_lane0.est_valid && dut.u_lane0.est_ready) tag_lanes[dut.u_lane0.est_tag] = tag_lanes[dut.u_lane0.est_tag] | 4'b0001;
    if (dut.u_lane1.est_valid && dut.u_lane1.est_ready) tag_lanes[dut.u_lane1.est_tag] = tag_lanes[dut.u_lane1.est_tag] | 4'b0010;
    if (dut.u_lane2.est_valid && dut.u_lane2.est_ready) tag_lanes[dut.u_lane2.est_tag] = tag_lanes[dut.u_lane2.est_tag] | 4'b0100;
    if (dut.u_lane3.est_valid && dut.u_lane3.est_ready) tag_lanes[dut.u_lane3.est_tag] = tag_lanes[dut.u_lane3.est_tag] | 4'b1000;
  end

  // ==========================================================================
  // Reset helpers
  // ==========================================================================
  task automatic clk_cycles(input integer count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic check_ready_low(input string when);
    if (s_axi_awready || s_axi_wready || s_axi_arready) begin
      fail($sformatf("AXI ready high %s", when));
    end
  endtask

  task automatic check_drained;
    if (dut.u_est_dist.g_outstanding[0].u_outstanding.count != 0 || dut.u_est_dist.g_outstanding[1].u_outstanding.count != 0 ||
        dut.u_est_dist.g_outstanding[2].u_outstanding.count != 0 || dut.u_est_dist.g_outstanding[3].u_outstanding.count != 0) begin
      fail("outstanding tags left after every precoder was sent");
    end
  endtask

  task automatic reset_scoreboard;
    expected_count     = 0;
    received_precoders = 0;
    pc_beat            = 0;
    beams_accepted     = 0;
    elem_request       = 0;
    elem_beat          = 0;
    elem_first_cycle   = -1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] data;
  logic [1:0]  resp;
  integer      opened;

  initial begin
    errors        = 0;
    cycle         = 0;
    sequence_next = 0;
    pc_random     = 1'b0;
    pc_hold       = 1'b0;
    reset_scoreboard();
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 24'd0;
    est_valid     = 1'b0;
    est_data      = '0;
    est_tag       = 8'd0;
    beam_valid    = 1'b0;
    beam_data     = 32'd0;
    elem_ready    = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 16'd0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 32'd0;
    s_axi_wstrb   = 4'd0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 16'd0;
    s_axi_rready  = 1'b0;

    // both resets
    clk_cycles(20);
    check_ready_low("in reset");
    if (est_ready || beam_ready || pc_valid || elem_valid) fail("data port active in reset");
    rst_n   = 1'b1;
    aresetn = 1'b1;
    clk_cycles(4);
    check_ready_low("before the partitions leave reset");
    if (est_ready || beam_ready) fail("data port ready before the partitions leave reset");
    clk_cycles(10);

    // ------------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------------
    $display("INFO registers");
    expect_read(16'h0000, 32'h4246_5701, OKAY);
    expect_read(16'h0004, 32'h0001_0000, OKAY);
    expect_write(16'h0004, 32'hDEAD_BEEF, 4'b0101, 0, OKAY);
    expect_read(16'h0004, 32'h00AD_00EF, OKAY);
    if (dut.u_lane2.cfg_lambda !== 32'h00AD_00EF) fail("lane lambda differs from LAMBDA");
    expect_write(16'h0004, 32'h0002_0000, 4'hF, 1, OKAY);
    expect_read(16'h0004, 32'h0002_0000, OKAY);
    expect_write(16'h0004, 32'h0003_0000, 4'hF, 2, OKAY);
    expect_read(16'h0004, 32'h0003_0000, OKAY);
    expect_write(16'h0000, 32'h1234_5678, 4'hF, 0, OKAY);
    expect_read(16'h0000, 32'h4246_5701, OKAY);
    expect_read(16'h000C, 32'h0, SLVERR);
    expect_read(16'h002C, 32'h0, SLVERR);
    expect_read(16'h1000, 32'h0, SLVERR);
    expect_read(16'h8800, 32'h0, SLVERR);
    expect_write(16'h1000, 32'h1, 4'hF, 0, SLVERR);
    expect_write(16'h000C, 32'h1, 4'hF, 0, SLVERR);
    expect_read(16'h0010, 32'h0, OKAY);
    expect_read(16'h0020, 32'h0, OKAY);
    expect_read(16'h0008, 32'h0, OKAY);

    // a write and a read offered in the same cycle
    fork
      expect_write(16'h0004, 32'h0004_0000, 4'hF, 0, OKAY);
      expect_read(16'h0004, 32'h0004_0000, OKAY);
    join

    // ------------------------------------------------------------------------
    // memory windows
    // ------------------------------------------------------------------------
    $display("INFO memory windows");
    for (int word = 0; word < 12; word++) begin
      expect_write(16'h4000 + 16'(4*(16*5 + word)), 32'hCB05_0000 + 32'(word), 4'hF, word % 3, OKAY);
    end
    for (int word = 0; word < 12; word++) begin
      expect_read(16'h4000 + 16'(4*(16*5 + word)), 32'hCB05_0000 + 32'(word), OKAY);
    end
    for (int word = 0; word < 8; word++) begin
      expect_write(16'h8000 + 16'(4*(8*3 + word)), 32'hCA03_0000 + 32'(word), 4'hF, 0, OKAY);
    end
    for (int word = 0; word < 8; word++) begin
      expect_read(16'h8000 + 16'(4*(8*3 + word)), 32'hCA03_0000 + 32'(word), OKAY);
    end
    expect_write(16'h4000 + 16'(4*(16*5 + 2)), 32'hFFFF_FFFF, 4'h3, 0, SLVERR);
    expect_read(16'h4000 + 16'(4*(16*5 + 2)), 32'hCB05_0002, OKAY);
    expect_read(16'h4000 + 16'(4*(16*5 + 12)), 32'h0, SLVERR);
    expect_write(16'h4000 + 16'(4*(16*5 + 15)), 32'h1, 4'hF, 0, SLVERR);
    for (int word = 0; word < 11; word++) begin
      expect_write(16'h4000 + 16'(4*(16*9 + word)), 32'hCB09_0000 + 32'(word), 4'hF, 0, OKAY);
    end
    expect_read(16'h4000 + 16'(4*(16*9)), 32'h0, OKAY);
    expect_write(16'h4000 + 16'(4*(16*9 + 11)), 32'hCB09_000B, 4'hF, 0, OKAY);
    expect_read(16'h4000 + 16'(4*(16*9)), 32'hCB09_0000, OKAY);
    expect_read(16'h4000 + 16'(4*(16*255 + 11)), 32'h0, OKAY);
    expect_read(16'h8000 + 16'(4*(8*63 + 7)), 32'h0, OKAY);

    // ------------------------------------------------------------------------
    // estimate distribution and precoder merge
    // ------------------------------------------------------------------------
    $display("INFO distribution");
    dut.u_lane0.compute_cycles = 600;
    dut.u_lane1.compute_cycles = 600;
    dut.u_lane2.compute_cycles = 600;
    dut.u_lane3.compute_cycles = 600;
    for (int tag = 0; tag < 256; tag++) tag_lanes[tag] = 4'd0;
    begin
      integer start;
      start = cycle;
      for (int index = 0; index < 16; index++) begin
        send_beats(8'(4*index), 32, 1'b1);
      end
      $display("INFO 512 estimate beats took %0d cycles", cycle - start);
      if (cycle - start > 520) fail("estimate port below full rate");
    end
    dut.u_lane0.compute_cycles = 40;
    dut.u_lane1.compute_cycles = 40;
    dut.u_lane2.compute_cycles = 40;
    dut.u_lane3.compute_cycles = 40;
    wait_precoders(16);
    if (dut.u_lane0.subbands_received != 4 || dut.u_lane1.subbands_received != 4 ||
        dut.u_lane2.subbands_received != 4 || dut.u_lane3.subbands_received != 4) begin
      fail($sformatf("stride-4 tags spread %0d %0d %0d %0d", dut.u_lane0.subbands_received, dut.u_lane1.subbands_received,
                     dut.u_lane2.subbands_received, dut.u_lane3.subbands_received));
    end

    // equal tags back to back, a lane with backpressure, output stalls
    pc_random = 1'b1;
    dut.u_lane1.stall_every = 1;
    send_beats(8'h07, 32, 1'b1);
    send_beats(8'h07, 32, 1'b1);
    send_beats(8'h07, 32, 1'b1);
    if (tag_lanes[7] != 4'b0001 && tag_lanes[7] != 4'b0010 && tag_lanes[7] != 4'b0100 && tag_lanes[7] != 4'b1000) begin
      fail($sformatf("pending tag 07 spread over lanes %b", tag_lanes[7]));
    end
    for (int index = 0; index < 12; index++) begin
      send_beats(8'(8'h40 + index % 5), 32, 1'b1);
    end
    wait_precoders(31);

    // truncated subbands
    send_beats(8'h20, 10, 1'b0);
    send_beats(8'h21, 32, 1'b1);
    send_beats(8'h22, 1, 1'b0);
    send_beats(8'h23, 31, 1'b0);
    send_beats(8'h22, 32, 1'b1);
    wait_precoders(33);
    pc_random = 1'b0;
    dut.u_lane1.stall_every = 0;
    clk_cycles(200);
    opened = 16 + 3 + 12 + 5;
    expect_read(16'h0020, 32'(opened), OKAY);
    expect_read(16'h0024, 32'd33, OKAY);
    begin
      logic [31:0] drop_total;
      drop_total = 0;
      for (int lane = 0; lane < 4; lane++) begin
        axi_read(16'h0010 + 16'(4*lane), data, resp);
        drop_total = drop_total + data;
      end
      if (drop_total != 3) fail($sformatf("drops %0d, expected 3", drop_total));
    end
    expect_read(16'h0008, 32'h0, OKAY);
    check_drained();
    for (int entry = 0; entry < expected_count; entry++) begin
      if (!expected_seen[entry]) fail($sformatf("precoder %0d never seen", expected_seq[entry]));
    end

    // more subbands than the lanes can hold outstanding
    pc_random = 1'b1;
    for (int index = 0; index < 80; index++) begin
      send_beats(8'(8'h80 + index % 37), 32, 1'b1);
    end
    wait_precoders(113);
    pc_random = 1'b0;
    clk_cycles(50);
    check_drained();

    // merge rotation with every lane holding two precoders
    pc_hold = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      case (lane)
        0: dut.u_lane0.compute_cycles = 0;
        1: dut.u_lane1.compute_cycles = 0;
        2: dut.u_lane2.compute_cycles = 0;
        3: dut.u_lane3.compute_cycles = 0;
      endcase
    end
    for (int index = 0; index < 8; index++) begin
      tag_lanes[8'hB0 + index] = 4'd0;
      send_beats(8'(8'hB0 + index), 32, 1'b1);
    end
    clk_cycles(100);
    pc_hold = 1'b0;
    wait_precoders(121);
    if ((output_lanes[113] | output_lanes[114] | output_lanes[115] | output_lanes[116]) != 4'b1111) begin
      fail($sformatf("merge order %b %b %b %b", output_lanes[113], output_lanes[114], output_lanes[115], output_lanes[116]));
    end
    dut.u_lane0.compute_cycles = 40;
    dut.u_lane1.compute_cycles = 40;
    dut.u_lane2.compute_cycles = 40;
    dut.u_lane3.compute_cycles = 40;

    // ------------------------------------------------------------------------
    // beam requests
    // ------------------------------------------------------------------------
    $display("INFO beam requests");
    for (int index = 0; index < 8; index++) begin
      beam_valid = 1'b1;
      beam_data  = 32'hBEA0_0000 + 32'(index);
      do begin
        @(posedge clk);
      end while (!beam_ready);
      #1;
    end
    beam_valid = 1'b0;
    clk_cycles(60);
    if (elem_request != 8) fail($sformatf("%0d of 8 beam requests answered", elem_request));
    $display("INFO beam latency %0d cycles", beam_latency);
    if (beam_latency > 11) fail("beam latency above 11 cycles");
    expect_read(16'h0028, 32'd8, OKAY);
    expect_read(16'h0008, 32'h0, OKAY);

    // elem backpressure
    fork
      begin
        for (int index = 0; index < 6; index++) begin
          beam_valid = 1'b1;
          beam_data  = 32'hBEB0_0000 + 32'(index);
          do begin
            @(posedge clk);
          end while (!beam_ready);
          #1;
        end
        beam_valid = 1'b0;
      end
      begin
        repeat (80) begin
          @(negedge clk);
          elem_ready = ($urandom % 3 == 0);
        end
        elem_ready = 1'b1;
      end
    join
    clk_cycles(60);
    if (elem_request != 14) fail($sformatf("%0d of 14 beam requests answered", elem_request));

    // ------------------------------------------------------------------------
    // rst_n alone
    // ------------------------------------------------------------------------
    $display("INFO rst_n alone");
    dut.u_analog.read_latency = 40;
    fork
      expect_read(16'h4000 + 16'(4*(16*5 + 3)), 32'h0, SLVERR);
      begin
        @(posedge aclk);
        while (!(s_axi_arvalid && s_axi_arready)) @(posedge aclk);
        clk_cycles(12);
        rst_n = 1'b0;
        clk_cycles(16);
        check_ready_low("in clk reset");
        if (est_ready || beam_ready) fail("data port ready in clk reset");
        rst_n = 1'b1;
      end
    join
    dut.u_analog.read_latency = 3;
    reset_scoreboard();

    // access offered in the first cycle after the reset
    rst_n = 1'b0;
    clk_cycles(16);
    fork
      begin
        rst_n = 1'b1;
      end
      expect_read(16'h0004, 32'h0001_0000, OKAY);
    join

    // response held through a clk reset
    s_axi_awaddr  = 16'h0004;
    s_axi_wdata   = 32'h0005_0000;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    begin
      logic aw_done;
      logic w_done;
      aw_done = 1'b0;
      w_done  = 1'b0;
      while (!(aw_done && w_done)) begin
        @(posedge aclk);
        if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
        #1;
        if (aw_done) s_axi_awvalid = 1'b0;
        if (w_done) s_axi_wvalid = 1'b0;
      end
    end
    while (!s_axi_bvalid) @(posedge aclk);
    #1;
    rst_n = 1'b0;
    clk_cycles(16);
    rst_n = 1'b1;
    clk_cycles(20);
    if (!s_axi_bvalid || s_axi_bresp !== OKAY) fail("held write response lost in clk reset");
    s_axi_bready = 1'b1;
    @(posedge aclk);
    #1;
    s_axi_bready = 1'b0;
    expect_read(16'h0004, 32'h0001_0000, OKAY);

    // write address taken, then a clk reset before the data
    s_axi_awaddr  = 16'h0004;
    s_axi_awvalid = 1'b1;
    do @(posedge aclk); while (!s_axi_awready);
    #1;
    s_axi_awvalid = 1'b0;
    rst_n = 1'b0;
    clk_cycles(16);
    check_ready_low("in clk reset with a write open");
    rst_n = 1'b1;
    s_axi_wdata  = 32'h0006_0000;
    s_axi_wvalid = 1'b1;
    do @(posedge aclk); while (!s_axi_wready);
    #1;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do @(posedge aclk); while (!s_axi_bvalid);
    if (s_axi_bresp !== SLVERR) fail("write cut by a clk reset not answered with SLVERR");
    #1;
    s_axi_bready = 1'b0;
    expect_read(16'h0004, 32'h0001_0000, OKAY);

    // mid traffic
    send_beats(8'h30, 20, 1'b0);
    clk_cycles(2);
    rst_n = 1'b0;
    clk_cycles(16);
    rst_n = 1'b1;
    reset_scoreboard();
    clk_cycles(10);
    tag_lanes[8'h31] = 4'd0;
    send_beats(8'h31, 32, 1'b1);
    wait_precoders(1);
    expect_read(16'h0020, 32'd1, OKAY);

    // ties rotate from the last choice
    dut.u_lane0.compute_cycles = 600;
    dut.u_lane1.compute_cycles = 600;
    dut.u_lane2.compute_cycles = 600;
    dut.u_lane3.compute_cycles = 600;
    for (int index = 0; index < 4; index++) begin
      tag_lanes[8'hA0 + index] = 4'd0;
      send_beats(8'(8'hA0 + index), 32, 1'b1);
    end
    if (tag_lanes[8'h31] != 4'b0001 || tag_lanes[8'hA0] != 4'b0010 || tag_lanes[8'hA1] != 4'b0100 ||
        tag_lanes[8'hA2] != 4'b1000 || tag_lanes[8'hA3] != 4'b0001) begin
      fail($sformatf("lane choice %b %b %b %b %b", tag_lanes[8'h31], tag_lanes[8'hA0], tag_lanes[8'hA1], tag_lanes[8'hA2], tag_lanes[8'hA3]));
    end
    dut.u_lane0.compute_cycles = 40;
    dut.u_lane1.compute_cycles = 40;
    dut.u_lane2.compute_cycles = 40;
    dut.u_lane3.compute_cycles = 40;
    wait_precoders(5);
    clk_cycles(50);
    check_drained();

    // ------------------------------------------------------------------------
    // aresetn alone
    // ------------------------------------------------------------------------
    $display("INFO aresetn alone");
    expect_write(16'h0004, 32'h0007_0000, 4'hF, 0, OKAY);
    dut.u_analog.read_latency = 40;
    begin
      integer responses;
      integer guard;
      responses = 0;
      s_axi_araddr  = 16'h4000 + 16'(4*(16*5 + 4));
      s_axi_arvalid = 1'b1;
      do @(posedge aclk); while (!s_axi_arready);
      #1;
      s_axi_araddr = 16'h0004;
      s_axi_rready = 1'b1;
      clk_cycles(6);
      aresetn = 1'b0;
      for (guard = 0; guard < 16; guard++) begin
        @(posedge clk);
        if (s_axi_rvalid) responses = responses + 1;
      end
      check_ready_low("in aclk reset");
      #1;
      aresetn = 1'b1;
      guard = 0;
      while (!(s_axi_arvalid && s_axi_arready) && guard < 400) begin
        @(posedge aclk);
        if (s_axi_rvalid) responses = responses + 1;
        if (s_axi_arready && dut.u_analog.read_pending) fail("AR accepted while the discarded read is pending");
        guard = guard + 1;
      end
      #1;
      s_axi_arvalid = 1'b0;
      if (responses != 0) fail("response after aresetn discarded the read");
      while (!s_axi_rvalid) @(posedge aclk);
      if (s_axi_rdata !== 32'h0007_0000 || s_axi_rresp !== OKAY) fail($sformatf("read after aresetn gave %h", s_axi_rdata));
      #1;
      s_axi_rready = 1'b0;
    end
    dut.u_analog.read_latency = 3;
    expect_read(16'h4000 + 16'(4*(16*5 + 4)), 32'hCB05_0004, OKAY);

    // ------------------------------------------------------------------------
    // each reset alone at every offset of a register read
    // ------------------------------------------------------------------------
    $display("INFO reset sweeps");
    for (int offset = 0; offset < 24; offset++) begin
      for (int which = 0; which < 2; which++) begin
        integer responses;
        integer guard;
        responses = 0;
        s_axi_araddr  = 16'h4000 + 16'(4*(16*5 + 6));
        s_axi_arvalid = 1'b1;
        do @(posedge aclk); while (!s_axi_arready);
        #1;
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b1;
        for (guard = 0; guard < offset; guard++) begin
          @(posedge clk);
          if (aclk && s_axi_rvalid) begin
            responses = responses + 1;
            if (!((s_axi_rresp === OKAY && s_axi_rdata === 32'hCB05_0006) || (s_axi_rresp === SLVERR && s_axi_rdata === 32'h0))) begin
              fail($sformatf("read cut at offset %0d gave %h/%0d", offset, s_axi_rdata, s_axi_rresp));
            end
          end
        end
        #1;
        if (which == 0) rst_n = 1'b0;
        else aresetn = 1'b0;
        for (guard = 0; guard < 16; guard++) begin
          @(posedge clk);
          if (aclk && s_axi_rvalid && which == 0) begin
            responses = responses + 1;
            if (!((s_axi_rresp === OKAY && s_axi_rdata === 32'hCB05_0006) || (s_axi_rresp === SLVERR && s_axi_rdata === 32'h0))) begin
              fail($sformatf("read cut by rst_n at offset %0d gave %h/%0d", offset, s_axi_rdata, s_axi_rresp));
            end
          end
        end
        #1;
        rst_n   = 1'b1;
        aresetn = 1'b1;
        if (which == 0) begin
          guard = 0;
          while (responses == 0 && guard < 200) begin
            @(posedge aclk);
            if (s_axi_rvalid) begin
              responses = responses + 1;
              if (s_axi_rresp !== SLVERR || s_axi_rdata !== 32'h0) fail($sformatf("read after rst_n at offset %0d gave %h", offset, s_axi_rdata));
            end
            guard = guard + 1;
          end
          if (responses != 1) fail($sformatf("rst_n at offset %0d: %0d responses", offset, responses));
        end
        #1;
        s_axi_rready = 1'b0;
        expect_write(16'h0004, 32'h0100_0000 + 32'(offset), 4'hF, 0, OKAY);
        expect_read(16'h0004, 32'h0100_0000 + 32'(offset), OKAY);
      end
    end

    // ------------------------------------------------------------------------
    // summary
    // ------------------------------------------------------------------------
    clk_cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      case (lane)
        0: errors = errors + dut.u_lane0.errors;
        1: errors = errors + dut.u_lane1.errors;
        2: errors = errors + dut.u_lane2.errors;
        3: errors = errors + dut.u_lane3.errors;
      endcase
    end
    errors = errors + dut.u_analog.errors;
    $display("INFO memory accesses: %0d reads, %0d writes", dut.u_analog.reads, dut.u_analog.writes);
    if (errors == 0) begin
      $display("PASS top_smoke_tb");
    end else begin
      $display("FAIL top_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL top_smoke_tb: timeout");
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// four_state_tb.sv : control outputs known after reset, Icarus
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n;
  logic         aresetn;
  logic [23:0]  scan_out;
  logic         est_ready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         beam_ready;
  logic         elem_valid;
  logic [159:0] elem_data;
  logic         pc_valid;
  logic [135:0] pc_data;
  integer       cycle;
  integer       errors = 0;

  // aclk rises on every second clk rising edge
  always #0.508625 clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;

  // Every data input is left at X, and only the clocks, resets, scan controls
  // and the valid/ready inputs are driven, so an X on a control output after
  // reset shows a flop that the reset does not reach.
  bfw_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'bx),
    .scan_out      (scan_out),
    .est_valid     (1'b0),
    .est_ready     (est_ready),
    .est_data      (128'bx),
    .est_tag       (8'bx),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'bx),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'bx),
    .s_axi_wstrb   (4'bx),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'bx),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .beam_valid    (1'b0),
    .beam_ready    (beam_ready),
    .beam_data     (32'bx),
    .elem_valid    (elem_valid),
    .elem_ready    (1'b0),
    .elem_data     (elem_data),
    .pc_valid      (pc_valid),
    .pc_ready      (1'b0),
    .pc_data       (pc_data)
  );

  // reset both domains for twice the minimum length
  initial begin
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (40) @(posedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
  end

  // check from the release onward
  initial begin
    @(posedge rst_n);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 20) begin
        check("est_ready", est_ready);
        check("beam_ready", beam_ready);
        check("elem_valid", elem_valid);
        check("pc_valid", pc_valid);
        check("s_axi_awready", s_axi_awready);
        check("s_axi_wready", s_axi_wready);
        check("s_axi_arready", s_axi_arready);
        check("s_axi_bvalid", s_axi_bvalid);
        check("s_axi_rvalid", s_axi_rvalid);
        check("scan_out", ^scan_out);
      end
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS: no control output unknown after reset");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown control output samples", errors);
    end
    $finish;
  end

  task automatic check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("unknown %s at cycle %0d after reset", name, cycle);
      end
    end
  endtask

endmodule

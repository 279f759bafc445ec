// ---------------------------------------------------------------------------
// bfw_top.sv : beamforming weight generator top level
// ---------------------------------------------------------------------------
module bfw_top (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [127:0] est_data,
  input  logic [7:0]   est_tag,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic [31:0]  beam_data,

  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [159:0] elem_data,

  output logic         pc_valid,
  input  logic         pc_ready,
  output logic [135:0] pc_data
);

  logic              clk_rst_n;
  logic              aclk_rst_n;
  logic              partition_rst_n;
  logic              clk_reset_active;

  logic              command_valid;
  logic              command_write;
  logic [15:0]       command_addr;
  logic [31:0]       command_wdata;
  logic [3:0]        command_wstrb;
  logic              response_taken;
  logic              response_valid;
  logic              response_error;
  logic [31:0]       response_rdata;
  logic              clk_busy;

  logic              request;
  logic              request_write;
  logic [15:0]       request_addr;
  logic [31:0]       request_wdata;
  logic [3:0]        request_wstrb;
  logic              reply;
  logic              reply_error;
  logic [31:0]       reply_rdata;
  logic              regs_busy;

  logic [31:0]       lambda;
  logic [3:0]        lane_busy;
  logic [3:0][15:0]  lane_drops;
  logic              analog_busy;
  logic              subband_started;
  logic              precoder_sent;
  logic              beam_accepted;
  logic [3:0]        precoder_done;

  logic [3:0]        lane_est_valid;
  logic [3:0]        lane_est_ready;
  logic [3:0][127:0] lane_est_data;
  logic [3:0][7:0]   lane_est_tag;
  logic [3:0]        lane_est_abort;
  logic [3:0]        lane_pc_valid;
  logic [3:0]        lane_pc_ready;
  logic [3:0][135:0] lane_pc_data;

  logic              analog_beam_valid;
  logic              analog_beam_ready;
  logic [31:0]       analog_beam_data;
  logic              analog_elem_valid;
  logic              analog_elem_ready;
  logic [159:0]      analog_elem_data;
  logic              mem_req;
  logic              mem_we;
  logic [12:0]       mem_addr;
  logic [31:0]       mem_wdata;
  logic [31:0]       mem_rdata;
  logic              mem_rvalid;

  // resets
  top_rst u_rst (
    .clk              (clk),
    .aclk             (aclk),
    .rst_n            (rst_n),
    .aresetn          (aresetn),
    .test_mode        (test_mode),
    .clk_rst_n        (clk_rst_n),
    .aclk_rst_n       (aclk_rst_n),
    .partition_rst_n  (partition_rst_n),
    .clk_reset_active (clk_reset_active)
  );

  // register access
  top_axi_slave u_axi (
    .aclk             (aclk),
    .aclk_rst_n       (aclk_rst_n),
    .clk_reset_active (clk_reset_active),
    .clk_busy         (clk_busy),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .command_valid    (command_valid),
    .command_write    (command_write),
    .command_addr     (command_addr),
    .command_wdata    (command_wdata),
    .command_wstrb    (command_wstrb),
    .response_taken   (response_taken),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_rdata   (response_rdata)
  );

  top_handoff u_handoff (
    .clk            (clk),
    .aclk           (aclk),
    .clk_rst_n      (clk_rst_n),
    .aclk_rst_n     (aclk_rst_n),
    .command_valid  (command_valid),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .command_wstrb  (command_wstrb),
    .response_taken (response_taken),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .clk_busy       (clk_busy),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .reply          (reply),
    .reply_error    (reply_error),
    .reply_rdata    (reply_rdata),
    .regs_busy      (regs_busy)
  );

  top_regs u_regs (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .reply           (reply),
    .reply_error     (reply_error),
    .reply_rdata     (reply_rdata),
    .regs_busy       (regs_busy),
    .lambda          (lambda),
    .lane_busy       (lane_busy),
    .lane_drops      (lane_drops),
    .analog_busy     (analog_busy),
    .subband_started (subband_started),
    .precoder_sent   (precoder_sent),
    .beam_accepted   (beam_accepted),
    .mem_req         (mem_req),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_rdata       (mem_rdata),
    .mem_rvalid      (mem_rvalid)
  );

  // estimates and precoders
  top_est_dist u_est_dist (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .enable          (!clk_reset_active),
    .est_valid       (est_valid),
    .est_ready       (est_ready),
    .est_data        (est_data),
    .est_tag         (est_tag),
    .lane_est_valid  (lane_est_valid),
    .lane_est_ready  (lane_est_ready),
    .lane_est_data   (lane_est_data),
    .lane_est_tag    (lane_est_tag),
    .lane_est_abort  (lane_est_abort),
    .precoder_done   (precoder_done),
    .subband_started (subband_started)
  );

  top_pc_merge u_pc_merge (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .lane_pc_valid (lane_pc_valid),
    .lane_pc_ready (lane_pc_ready),
    .lane_pc_data  (lane_pc_data),
    .pc_valid      (pc_valid),
    .pc_ready      (pc_ready),
    .pc_data       (pc_data),
    .precoder_done (precoder_done),
    .precoder_sent (precoder_sent)
  );

  // beam requests and element words
  top_beam_path u_beam_path (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .enable            (!clk_reset_active),
    .beam_valid        (beam_valid),
    .beam_ready        (beam_ready),
    .beam_data         (beam_data),
    .elem_valid        (elem_valid),
    .elem_ready        (elem_ready),
    .elem_data         (elem_data),
    .analog_beam_valid (analog_beam_valid),
    .analog_beam_ready (analog_beam_ready),
    .analog_beam_data  (analog_beam_data),
    .analog_elem_valid (analog_elem_valid),
    .analog_elem_ready (analog_elem_ready),
    .analog_elem_data  (analog_elem_data),
    .beam_accepted     (beam_accepted),
    .analog_busy       (analog_busy)
  );

  // inversion lanes
  inversion_lane u_lane0 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .est_valid  (lane_est_valid[0]),
    .est_ready  (lane_est_ready[0]),
    .est_data   (lane_est_data[0]),
    .est_tag    (lane_est_tag[0]),
    .est_abort  (lane_est_abort[0]),
    .pc_valid   (lane_pc_valid[0]),
    .pc_ready   (lane_pc_ready[0]),
    .pc_data    (lane_pc_data[0]),
    .cfg_lambda (lambda),
    .sts_drops  (lane_drops[0]),
    .sts_busy   (lane_busy[0])
  );

  inversion_lane u_lane1 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .est_valid  (lane_est_valid[1]),
    .est_ready  (lane_est_ready[1]),
    .est_data   (lane_est_data[1]),
    .est_tag    (lane_est_tag[1]),
    .est_abort  (lane_est_abort[1]),
    .pc_valid   (lane_pc_valid[1]),
    .pc_ready   (lane_pc_ready[1]),
    .pc_data    (lane_pc_data[1]),
    .cfg_lambda (lambda),
    .sts_drops  (lane_drops[1]),
    .sts_busy   (lane_busy[1])
  );

  inversion_lane u_lane2 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .est_valid  (lane_est_valid[2]),
    .est_ready  (lane_est_ready[2]),
    .est_data   (lane_est_data[2]),
    .est_tag    (lane_est_tag[2]),
    .est_abort  (lane_est_abort[2]),
    .pc_valid   (lane_pc_valid[2]),
    .pc_ready   (lane_pc_ready[2]),
    .pc_data    (lane_pc_data[2]),
    .cfg_lambda (lambda),
    .sts_drops  (lane_drops[2]),
    .sts_busy   (lane_busy[2])
  );

  inversion_lane u_lane3 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .est_valid  (lane_est_valid[3]),
    .est_ready  (lane_est_ready[3]),
    .est_data   (lane_est_data[3]),
    .est_tag    (lane_est_tag[3]),
    .est_abort  (lane_est_abort[3]),
    .pc_valid   (lane_pc_valid[3]),
    .pc_ready   (lane_pc_ready[3]),
    .pc_data    (lane_pc_data[3]),
    .cfg_lambda (lambda),
    .sts_drops  (lane_drops[3]),
    .sts_busy   (lane_busy[3])
  );

  // analog weight partition
  analog_weights u_analog (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .beam_valid (analog_beam_valid),
    .beam_ready (analog_beam_ready),
    .beam_data  (analog_beam_data),
    .elem_valid (analog_elem_valid),
    .elem_ready (analog_elem_ready),
    .elem_data  (analog_elem_data),
    .mem_req    (mem_req),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata),
    .mem_rvalid (mem_rvalid)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[23:20] = 4'd0;

endmodule

// ---------------------------------------------------------------------------
// top_beam_path.sv : beam request and element word ports
// ---------------------------------------------------------------------------
module top_beam_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic         beam_valid,
  output logic         beam_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  beam_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [159:0] elem_data,

  output logic         analog_beam_valid,
  input  logic         analog_beam_ready,
  output logic [31:0]  analog_beam_data,
  input  logic         analog_elem_valid,
  output logic         analog_elem_ready,
  input  logic [159:0] analog_elem_data,

  output logic         beam_accepted,
  output logic         analog_busy
);

  logic         port_valid;
  logic         port_ready;
  logic [21:0]  port_data;
  logic         channel_valid;
  logic         channel_ready;
  logic [21:0]  channel_data;
  logic [21:0]  request_data;

  logic         elem_ready_last;
  logic         elem_valid_last;
  logic         word_sent;
  logic [7:0]   words_due;

  // beam request port, without the reserved bits [31:22]
  top_slice #(
    .WIDTH (22)
  ) u_beam_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .in_valid  (beam_valid),
    .in_ready  (beam_ready),
    .in_data   (beam_data[21:0]),
    .out_valid (port_valid),
    .out_ready (port_ready),
    .out_data  (port_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_accepted <= 1'b0;
    end else begin
      beam_accepted <= beam_valid && beam_ready;
    end
  end

  // central channel
  pipe_stage #(
    .WIDTH (22)
  ) u_slice_north (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (port_valid),
    .in_ready  (port_ready),
    .in_data   (port_data),
    .out_valid (channel_valid),
    .out_ready (channel_ready),
    .out_data  (channel_data)
  );

  pipe_stage #(
    .WIDTH (22)
  ) u_slice_south (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (channel_valid),
    .in_ready  (channel_ready),
    .in_data   (channel_data),
    .out_valid (analog_beam_valid),
    .out_ready (analog_beam_ready),
    .out_data  (request_data)
  );

  assign analog_beam_data = {10'd0, request_data};

  // element word port
  top_slice #(
    .WIDTH (160)
  ) u_elem_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (analog_elem_valid),
    .in_ready  (analog_elem_ready),
    .in_data   (analog_elem_data),
    .out_valid (elem_valid),
    .out_ready (elem_ready),
    .out_data  (elem_data)
  );

  // words still owed for accepted requests
  always_ff @(posedge clk) begin
    elem_ready_last <= elem_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_valid_last <= 1'b0;
      words_due       <= 8'd0;
    end else begin
      elem_valid_last <= elem_valid;
      words_due       <= words_due + (beam_accepted ? 8'd4 : 8'd0) - 8'(word_sent);
    end
  end

  assign word_sent   = elem_ready_last && elem_valid_last;
  assign analog_busy = words_due != 8'd0;

endmodule

// ---------------------------------------------------------------------------
// analog_weights.sv : analog weight partition
// ---------------------------------------------------------------------------
module analog_weights (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic [31:0]  beam_data,
  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [159:0] elem_data,
  input  logic         mem_req,
  input  logic         mem_we,
  input  logic [12:0]  mem_addr,
  input  logic [31:0]  mem_wdata,
  output logic [31:0]  mem_rdata,
  output logic         mem_rvalid
);

  logic         rst_q;

  logic         request_valid;
  logic [7:0]   request_beam;
  logic [5:0]   request_row;
  logic [1:0]   request_beat;
  logic [3:0]   request_gain;
  logic [5:0]   request_offset;
  logic [5:0]   request_triple;

  logic         macro_busy;
  logic         space;
  logic         issue;

  logic         capture_valid;
  logic [17:0]  capture_tag;
  logic [383:0] codebook_data;
  logic [255:0] calibration_data;
  logic         word_valid;
  logic [159:0] word;

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // reset register
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // beam requests
  analog_request u_request (
    .clk            (clk),
    .rst_n          (rst_q),
    .beam_valid     (beam_valid),
    .beam_ready     (beam_ready),
    .beam_data      (beam_data[21:0]),
    .issue          (issue),
    .request_valid  (request_valid),
    .request_beam   (request_beam),
    .request_row    (request_row),
    .request_beat   (request_beat),
    .request_gain   (request_gain),
    .request_offset (request_offset)
  );

  // A memory access owns the macros in its cycle, so the beat waits.
  assign issue = request_valid && !macro_busy && space;

  // three times the gain
  assign request_triple = {2'b00, request_gain} + {1'b0, request_gain, 1'b0};

  // macros and memory port
  analog_memory u_memory (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .mem_req          (mem_req),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (mem_rdata),
    .mem_rvalid       (mem_rvalid),
    .macro_busy       (macro_busy),
    .beam_read        (issue),
    .beam_entry       (request_beam),
    .beam_row         (request_row),
    .beam_beat        (request_beat),
    .beam_tag         ({request_triple, request_offset, request_gain, request_beat}),
    .capture_valid    (capture_valid),
    .capture_tag      (capture_tag),
    .codebook_data    (codebook_data),
    .calibration_data (calibration_data)
  );

  // phase and gain
  analog_combine u_combine (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .beat_valid  (capture_valid),
    .phases      (codebook_data),
    .calibration (calibration_data),
    .beat        (capture_tag[1:0]),
    .gain        (capture_tag[5:2]),
    .offset      (capture_tag[11:6]),
    .gain_triple (capture_tag[17:12]),
    .word_valid  (word_valid),
    .word        (word)
  );

  // element words
  analog_output u_output (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .issue      (issue),
    .space      (space),
    .word_valid (word_valid),
    .word       (word),
    .elem_valid (elem_valid),
    .elem_ready (elem_ready),
    .elem_data  (elem_data)
  );

endmodule

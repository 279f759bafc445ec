// ---------------------------------------------------------------------------
// analog_combine.sv : phase add and gain combine of one beat
// ---------------------------------------------------------------------------
module analog_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [383:0] phases,
  input  logic [255:0] calibration,
  input  logic [1:0]   beat,
  input  logic [3:0]   gain,
  input  logic [5:0]   gain_triple,
  input  logic [5:0]   offset,
  output logic         word_valid,
  output logic [159:0] word
);

  logic [287:0] held_phases;
  logic         held_clock;
  logic         first_beat;
  logic [95:0]  beat_choices [4];
  logic [95:0]  beat_phases;
  logic [5:0]   gain_multiples [4];
  logic [95:0]  phase_sum;
  logic [63:0]  gain_product;
  logic [95:0]  phase_sum_q;
  logic [63:0]  gain_product_q;
  logic [5:0]   offset_q;
  logic         partial_clock;

  // The capture registers are reloaded by every macro read, so the first
  // beat copies the phases of beats 1 to 3 here and the rest of the
  // request reads them from this copy.
  assign first_beat = beat_valid && beat == 2'd0;

  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (first_beat),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_phases <= phases[383:96];
  end

  // sixteen phases of this beat
  assign beat_choices[0] = phases[95:0];
  assign beat_choices[1] = held_phases[95:0];
  assign beat_choices[2] = held_phases[191:96];
  assign beat_choices[3] = held_phases[287:192];
  assign beat_phases     = beat_choices[beat];

  // gain multiples
  assign gain_multiples[0] = 6'd0;
  assign gain_multiples[1] = {2'b00, gain};
  assign gain_multiples[2] = {1'b0, gain, 1'b0};
  assign gain_multiples[3] = gain_triple;

  // The offset is added after the register, which splits the beat select
  // and the two phase adds across two cycles.
  for (genvar e = 0; e < 16; e++) begin : g_element
    logic [1:0] code_low;
    logic [1:0] code_high;
    logic [5:0] multiple_low;
    logic [5:0] multiple_high;
    logic [7:0] product;

    assign phase_sum[6*e +: 6] = beat_phases[6*e +: 6] + calibration[16*e +: 6];

    // Each two bits of the gain code select a multiple of the requested
    // gain, and three times the gain comes ready with the request, so the
    // rounded product takes one add.
    assign code_low      = calibration[16*e+6 +: 2];
    assign code_high     = calibration[16*e+8 +: 2];
    assign multiple_low  = gain_multiples[code_low];
    assign multiple_high = gain_multiples[code_high];

    assign product                = {2'b00, multiple_low} + {multiple_high, 2'b00} + 8'd8;
    assign gain_product[4*e +: 4] = product[7:4];
  end

  // partial word register
  clock_gate u_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    phase_sum_q    <= phase_sum;
    gain_product_q <= gain_product;
    offset_q       <= offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= beat_valid;
    end
  end

  // phase wraps modulo 64
  for (genvar e = 0; e < 16; e++) begin : g_word
    assign word[10*e +: 10] = {gain_product_q[4*e +: 4], phase_sum_q[6*e +: 6] + offset_q};
  end

endmodule

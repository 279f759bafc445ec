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

  logic [95:0]  beat_phases;
  logic [95:0]  phase_sum;
  logic [63:0]  gain_product;
  logic [95:0]  phase_sum_q;
  logic [63:0]  gain_product_q;
  logic [5:0]   offset_q;
  logic         partial_clock;

  // sixteen phases of this beat
  always_comb begin
    case (beat)
      2'd0    : beat_phases = phases[95:0];
      2'd1    : beat_phases = phases[191:96];
      2'd2    : beat_phases = phases[287:192];
      default : beat_phases = phases[383:288];
    endcase
  end

  // The offset is added after the register, which splits the beat select
  // and the two phase adds across two cycles.
  for (genvar e = 0; e < 16; e++) begin : g_element
    logic [5:0] multiple_low;
    logic [5:0] multiple_high;
    logic [7:0] product;

    assign phase_sum[6*e +: 6] = beat_phases[6*e +: 6] + calibration[16*e +: 6];

    // Each two bits of the gain code select a multiple of the requested
    // gain, and three times the gain comes ready with the request, so the
    // rounded product takes one add.
    always_comb begin
      case (calibration[16*e+6 +: 2])
        2'd0    : multiple_low = 6'd0;
        2'd1    : multiple_low = {2'b00, gain};
        2'd2    : multiple_low = {1'b0, gain, 1'b0};
        default : multiple_low = gain_triple;
      endcase
      case (calibration[16*e+8 +: 2])
        2'd0    : multiple_high = 6'd0;
        2'd1    : multiple_high = {2'b00, gain};
        2'd2    : multiple_high = {1'b0, gain, 1'b0};
        default : multiple_high = gain_triple;
      endcase
    end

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

// ---------------------------------------------------------------------------
// lane_rsqrt.sv : pipelined reciprocal square root of the pivots
// ---------------------------------------------------------------------------
module lane_rsqrt (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [2:0]  start_column,
  input  logic [39:0] start_value,

  output logic        release_valid,
  output logic [2:0]  release_column,

  input  logic [2:0]  read_column,
  output logic [15:0] read_mantissa,
  output logic [31:0] exponents,
  output logic [4:0]  linv_exponent,

  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Clamp to 1 .. 2^30 - 1
  // ---------------------------------------------------------------------------

  logic        clamp_valid;
  logic [2:0]  clamp_column;
  logic [29:0] clamp_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      clamp_column <= start_column;
      if (start_value[39] || start_value == 40'd0) begin
        clamp_value <= 30'd1;
      end else if (start_value[38:30] != 9'd0) begin
        clamp_value <= {30{1'b1}};
      end else begin
        clamp_value <= start_value[29:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Normalize by an even shift
  // ---------------------------------------------------------------------------

  logic [3:0] pair_zeros;

  // pairs of leading zero bits above the leading one
  always_comb begin
    pair_zeros = 4'd14;
    for (int p = 0; p < 15; p++) begin
      if (clamp_value[2*p +: 2] != 2'b00) begin
        pair_zeros = 4'(14 - p);
      end
    end
  end

  logic        norm_valid;
  logic [2:0]  norm_column;
  logic [3:0]  norm_zeros;
  logic [16:0] norm_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= clamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clamp_valid) begin
      norm_column <= clamp_column;
      norm_zeros  <= pair_zeros;
      norm_value  <= 17'((clamp_value << (2 * pair_zeros)) >> 13);
    end
  end

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------

  logic [15:0] table_base;
  logic [9:0]  table_slope;

  lane_rsqrt_table u_table (
    .index (norm_value[16:10]),
    .base  (table_base),
    .slope (table_slope)
  );

  logic        lookup_valid;
  logic [2:0]  lookup_column;
  logic [3:0]  lookup_zeros;
  logic [15:0] lookup_base;
  logic [9:0]  lookup_slope;
  logic [9:0]  lookup_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      lookup_column   <= norm_column;
      lookup_zeros    <= norm_zeros;
      lookup_base     <= table_base;
      lookup_slope    <= table_slope;
      lookup_fraction <= norm_value[9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Interpolate, first stage: partial products
  // ---------------------------------------------------------------------------

  logic        partial_valid;
  logic [2:0]  partial_column;
  logic [3:0]  partial_zeros;
  logic [15:0] partial_base;
  logic [14:0] partial_high;
  logic [14:0] partial_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      partial_column <= lookup_column;
      partial_zeros  <= lookup_zeros;
      partial_base   <= lookup_base;
      partial_high   <= lookup_slope * lookup_fraction[9:5];
      partial_low    <= lookup_slope * lookup_fraction[4:0];
    end
  end

  // The sequencer is released one cycle before the pivot is written, because
  // the reading step takes its operand one cycle after issue.
  assign release_valid  = partial_valid;
  assign release_column = partial_column;

  // ---------------------------------------------------------------------------
  // Interpolate, second stage: rounded correction
  // ---------------------------------------------------------------------------

  logic        round_valid;
  logic [2:0]  round_column;
  logic [3:0]  round_zeros;
  logic [15:0] round_base;
  logic [10:0] correction;
  logic [10:0] correction_next;

  assign correction_next = 11'(({1'b0, partial_high, 5'd0} + {6'd0, partial_low} + 21'd512) >> 10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      round_column <= partial_column;
      round_zeros  <= partial_zeros;
      round_base   <= partial_base;
      correction   <= correction_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Pivot registers
  // ---------------------------------------------------------------------------

  logic [15:0] mantissa_next;
  logic [3:0]  exponent_next;

  assign mantissa_next = round_base - {5'd0, correction};
  assign exponent_next = round_zeros + 4'd1;

  logic [15:0] mantissa [8];
  logic [3:0]  exponent [8];

  always_ff @(posedge clk) begin
    if (round_valid) begin
      mantissa[round_column] <= mantissa_next;
      exponent[round_column] <= exponent_next;
    end
  end

  assign read_mantissa = mantissa[read_column];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      exponents[4*c +: 4] = exponent[c];
    end
  end

  // Largest pivot exponent, kept as the pivots arrive. Column 0 is the first
  // pivot of every subband, so it restarts the maximum.
  logic [3:0] exponent_max;

  always_ff @(posedge clk) begin
    if (round_valid && (round_column == 3'd0 || exponent_next > exponent_max)) begin
      exponent_max <= exponent_next;
    end
  end

  always_ff @(posedge clk) begin
    linv_exponent <= {1'b0, exponent_max} + 5'd1;
  end

  assign busy = clamp_valid || norm_valid || lookup_valid || partial_valid || round_valid;

endmodule

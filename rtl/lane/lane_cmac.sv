// ---------------------------------------------------------------------------
// lane_cmac.sv : complex multiply-accumulate unit with writeback
// ---------------------------------------------------------------------------
module lane_cmac (
  input  logic        clk,
  input  logic        rst_n,

  // issued step
  input  logic        issue,
  input  logic [1:0]  issue_kind,
  input  logic [1:0]  issue_a_source,
  input  logic [5:0]  issue_a_entry,
  input  logic [2:0]  issue_a_word,
  input  logic [1:0]  issue_a_sample,
  input  logic        issue_a_conj,
  input  logic [1:0]  issue_b_source,
  input  logic [5:0]  issue_b_entry,
  input  logic [2:0]  issue_b_word,
  input  logic [1:0]  issue_b_sample,
  input  logic        issue_b_conj,
  input  logic        issue_negate,
  input  logic        issue_first,
  input  logic        issue_lambda,
  input  logic        issue_last,
  input  logic [2:0]  issue_target,
  input  logic [5:0]  issue_dest,
  input  logic [2:0]  issue_shift,
  input  logic [2:0]  issue_column,

  // operand reads
  output logic [5:0]  rf_a_addr,
  output logic [5:0]  rf_b_addr,
  input  logic [31:0] rf_a_data,
  input  logic [31:0] rf_b_data,
  output logic [2:0]  h_a_word,
  output logic [1:0]  h_a_sample,
  output logic [2:0]  h_b_word,
  output logic [1:0]  h_b_sample,
  input  logic [31:0] h_a_data,
  input  logic [31:0] h_b_data,
  output logic [2:0]  pivot_column,
  input  logic [15:0] pivot_mantissa,

  // scaling state
  input  logic [31:0] lambda,
  input  logic [5:0]  gram_shift,
  input  logic [5:0]  ginv_shift,
  input  logic [5:0]  precoder_shift,
  input  logic [4:0]  linv_exponent,
  input  logic [31:0] pivot_exponents,

  // finished dot products
  output logic        done_valid,
  output logic [2:0]  done_target,
  output logic [2:0]  done_column,
  output logic [39:0] done_value,

  // register file write and scoreboard release
  output logic        release_valid,
  output logic [5:0]  release_entry,
  output logic        wb_valid,
  output logic [5:0]  wb_addr,
  output logic [31:0] wb_data,

  // precoder results
  output logic        out_valid,
  output logic [31:0] out_data,

  output logic        busy
);

  localparam logic [1:0] KindLoad = 2'd1;
  localparam logic [1:0] KindWide = 2'd2;

  localparam logic [1:0] SourceReg = 2'd0;
  localparam logic [1:0] SourceH   = 2'd1;

  localparam logic [2:0] TargetReg  = 3'd1;
  localparam logic [2:0] TargetWide = 3'd2;
  localparam logic [2:0] TargetOut  = 3'd5;

  localparam logic [2:0] ShiftGram     = 3'd0;
  localparam logic [2:0] ShiftFixed    = 3'd1;
  localparam logic [2:0] ShiftColumn   = 3'd2;
  localparam logic [2:0] ShiftDiagonal = 3'd3;
  localparam logic [2:0] ShiftGinv     = 3'd4;
  localparam logic [2:0] ShiftPrecoder = 3'd5;

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic [1:0]  read_kind;
  logic [1:0]  read_a_source;
  logic [5:0]  read_a_entry;
  logic [2:0]  read_a_word;
  logic [1:0]  read_a_sample;
  logic        read_a_conj;
  logic [1:0]  read_b_source;
  logic [5:0]  read_b_entry;
  logic [2:0]  read_b_word;
  logic [1:0]  read_b_sample;
  logic        read_b_conj;
  logic        read_negate;
  logic        read_first;
  logic        read_lambda;
  logic        read_last;
  logic [2:0]  read_target;
  logic [5:0]  read_dest;
  logic [2:0]  read_shift;
  logic [2:0]  read_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_kind     <= issue_kind;
      read_a_source <= issue_a_source;
      read_a_entry  <= issue_a_entry;
      read_a_word   <= issue_a_word;
      read_a_sample <= issue_a_sample;
      read_a_conj   <= issue_a_conj;
      read_b_source <= issue_b_source;
      read_b_entry  <= issue_b_entry;
      read_b_word   <= issue_b_word;
      read_b_sample <= issue_b_sample;
      read_b_conj   <= issue_b_conj;
      read_negate   <= issue_negate;
      read_first    <= issue_first;
      read_lambda   <= issue_lambda;
      read_last     <= issue_last;
      read_target   <= issue_target;
      read_dest     <= issue_dest;
      read_shift    <= issue_shift;
      read_column   <= issue_column;
    end
  end

  assign rf_a_addr    = read_a_entry;
  assign rf_b_addr    = read_b_entry;
  assign h_a_word     = read_a_word;
  assign h_a_sample   = read_a_sample;
  assign h_b_word     = read_b_word;
  assign h_b_sample   = read_b_sample;
  assign pivot_column = read_column;

  logic [31:0] operand_a_next;
  logic [31:0] operand_b_next;

  always_comb begin
    case (read_a_source)
      SourceReg: operand_a_next = rf_a_data;
      SourceH:   operand_a_next = h_a_data;
      default:   operand_a_next = {16'd0, pivot_mantissa};
    endcase
    case (read_b_source)
      SourceReg: operand_b_next = rf_b_data;
      SourceH:   operand_b_next = h_b_data;
      default:   operand_b_next = {16'd0, pivot_mantissa};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Multiply, first stage: half products
  // ---------------------------------------------------------------------------

  logic        mul1_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [1:0]  mul1_kind;
  logic        mul1_a_conj;
  logic        mul1_b_conj;
  logic        mul1_negate;
  logic        mul1_first;
  logic        mul1_lambda;
  logic        mul1_last;
  logic [2:0]  mul1_target;
  logic [5:0]  mul1_dest;
  logic [2:0]  mul1_shift;
  logic [2:0]  mul1_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul1_valid <= 1'b0;
    end else begin
      mul1_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      operand_a   <= operand_a_next;
      operand_b   <= operand_b_next;
      mul1_kind   <= read_kind;
      mul1_a_conj <= read_a_conj;
      mul1_b_conj <= read_b_conj;
      mul1_negate <= read_negate;
      mul1_first  <= read_first;
      mul1_lambda <= read_lambda;
      mul1_last   <= read_last;
      mul1_target <= read_target;
      mul1_dest   <= read_dest;
      mul1_shift  <= read_shift;
      mul1_column <= read_column;
    end
  end

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = operand_a[15:0];
  assign a_im = operand_a[31:16];
  assign b_re = operand_b[15:0];
  assign b_im = operand_b[31:16];

  // Each 16x16 product is split on the second operand into a signed high
  // byte and an unsigned low byte, so one stage holds a 16x8 multiply.
  logic signed [23:0] rr_high;
  logic signed [23:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ir_low;

  logic        mul2_valid;
  logic [31:0] mul2_pass;
  logic [1:0]  mul2_kind;
  logic        mul2_a_conj;
  logic        mul2_b_conj;
  logic        mul2_negate;
  logic        mul2_first;
  logic        mul2_lambda;
  logic        mul2_last;
  logic [2:0]  mul2_target;
  logic [5:0]  mul2_dest;
  logic [2:0]  mul2_shift;
  logic [2:0]  mul2_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul2_valid <= 1'b0;
    end else begin
      mul2_valid <= mul1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mul1_valid) begin
      rr_high     <= 24'(a_re * $signed(b_re[15:8]));
      rr_low      <= 24'(a_re * $signed({1'b0, b_re[7:0]}));
      ii_high     <= 24'(a_im * $signed(b_im[15:8]));
      ii_low      <= 24'(a_im * $signed({1'b0, b_im[7:0]}));
      ri_high     <= 24'(a_re * $signed(b_im[15:8]));
      ri_low      <= 24'(a_re * $signed({1'b0, b_im[7:0]}));
      ir_high     <= 24'(a_im * $signed(b_re[15:8]));
      ir_low      <= 24'(a_im * $signed({1'b0, b_re[7:0]}));
      mul2_pass   <= operand_a;
      mul2_kind   <= mul1_kind;
      mul2_a_conj <= mul1_a_conj;
      mul2_b_conj <= mul1_b_conj;
      mul2_negate <= mul1_negate;
      mul2_first  <= mul1_first;
      mul2_lambda <= mul1_lambda;
      mul2_last   <= mul1_last;
      mul2_target <= mul1_target;
      mul2_dest   <= mul1_dest;
      mul2_shift  <= mul1_shift;
      mul2_column <= mul1_column;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply, second stage: complex product
  // ---------------------------------------------------------------------------

  logic signed [39:0] rr_full;
  logic signed [39:0] ii_full;
  logic signed [39:0] ri_full;
  logic signed [39:0] ir_full;
  logic signed [39:0] product_re_next;
  logic signed [39:0] product_im_next;

  assign rr_full = 40'(rr_high) * 40'sd256 + 40'(rr_low);
  assign ii_full = 40'(ii_high) * 40'sd256 + 40'(ii_low);
  assign ri_full = 40'(ri_high) * 40'sd256 + 40'(ri_low);
  assign ir_full = 40'(ir_high) * 40'sd256 + 40'(ir_low);

  // conjugation flips the sign of an imaginary part
  always_comb begin
    case (mul2_kind)
      KindLoad: begin
        product_re_next = 40'($signed(mul2_pass[15:0])) * 40'sd32768;
        product_im_next = 40'($signed(mul2_pass[31:16])) * 40'sd32768;
      end
      KindWide: begin
        product_re_next = {2'b00, mul2_pass, 6'd0};
        product_im_next = 40'sd0;
      end
      default: begin
        if (mul2_a_conj == mul2_b_conj) begin
          product_re_next = rr_full - ii_full;
        end else begin
          product_re_next = rr_full + ii_full;
        end
        case ({mul2_a_conj, mul2_b_conj})
          2'b00:   product_im_next = ri_full + ir_full;
          2'b01:   product_im_next = ir_full - ri_full;
          2'b10:   product_im_next = ri_full - ir_full;
          default: product_im_next = -(ri_full + ir_full);
        endcase
      end
    endcase
  end

  logic               acc_in_valid;
  logic signed [39:0] product_re;
  logic signed [39:0] product_im;
  logic               acc_in_negate;
  logic               acc_in_first;
  logic               acc_in_lambda;
  logic               acc_in_last;
  logic [2:0]         acc_in_target;
  logic [5:0]         acc_in_dest;
  logic [2:0]         acc_in_shift;
  logic [2:0]         acc_in_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_in_valid <= 1'b0;
    end else begin
      acc_in_valid <= mul2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mul2_valid) begin
      product_re    <= product_re_next;
      product_im    <= product_im_next;
      acc_in_negate <= mul2_negate;
      acc_in_first  <= mul2_first;
      acc_in_lambda <= mul2_lambda;
      acc_in_last   <= mul2_last;
      acc_in_target <= mul2_target;
      acc_in_dest   <= mul2_dest;
      acc_in_shift  <= mul2_shift;
      acc_in_column <= mul2_column;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  // The accumulator wraps. No dot product of the program reaches 2^38.
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic [3:0]         column_exponent;
  logic [5:0]         shift_next;

  always_comb begin
    if (acc_in_first) begin
      base_re = acc_in_lambda ? {8'd0, lambda} : 40'sd0;
      base_im = 40'sd0;
    end else begin
      base_re = acc_re;
      base_im = acc_im;
    end
  end

  assign column_exponent = pivot_exponents[4*acc_in_column +: 4];

  always_comb begin
    case (acc_in_shift)
      ShiftGram:     shift_next = gram_shift;
      ShiftFixed:    shift_next = 6'd15;
      ShiftColumn:   shift_next = 6'd15 - {2'd0, column_exponent};
      ShiftDiagonal: shift_next = 6'd15 + {1'b0, linv_exponent} - {2'd0, column_exponent};
      ShiftGinv:     shift_next = ginv_shift;
      ShiftPrecoder: shift_next = precoder_shift;
      default:       shift_next = 6'd6;
    endcase
  end

  logic       acc_valid;
  logic       acc_last;
  logic [2:0] acc_target;
  logic [5:0] acc_dest;
  logic [5:0] acc_shift;
  logic [2:0] acc_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= acc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_in_valid) begin
      if (acc_in_negate) begin
        acc_re <= base_re - product_re;
        acc_im <= base_im - product_im;
      end else begin
        acc_re <= base_re + product_re;
        acc_im <= base_im + product_im;
      end
      acc_last   <= acc_in_last;
      acc_target <= acc_in_target;
      acc_dest   <= acc_in_dest;
      acc_shift  <= shift_next;
      acc_column <= acc_in_column;
    end
  end

  assign done_valid  = acc_valid && acc_last;
  assign done_target = acc_target;
  assign done_column = acc_column;
  assign done_value  = acc_re;

  // ---------------------------------------------------------------------------
  // Writeback, first stage: shift with one rounding bit kept
  // ---------------------------------------------------------------------------

  logic               shift_valid;
  logic [2:0]         shift_target;
  logic [5:0]         shift_dest;
  logic signed [40:0] shifted_re;
  logic signed [40:0] shifted_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= done_valid && (acc_target == TargetReg || acc_target == TargetWide
                                    || acc_target == TargetOut);
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      shifted_re   <= $signed({acc_re, 1'b0}) >>> acc_shift;
      shifted_im   <= $signed({acc_im, 1'b0}) >>> acc_shift;
      shift_target <= acc_target;
      shift_dest   <= acc_dest;
    end
  end

  // ---------------------------------------------------------------------------
  // Writeback, second stage: round and saturate
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] round_saturate(input logic signed [40:0] value);
    logic signed [40:0] rounded;
    rounded = (value + 41'sd1) >>> 1;
    if (rounded > 41'sd32767) begin
      round_saturate = 16'h7FFF;
    end else if (rounded < -41'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  logic [31:0] result;

  always_comb begin
    if (shift_target == TargetWide) begin
      result = shifted_re[32:1];
    end else begin
      result = {round_saturate(shifted_im), round_saturate(shifted_re)};
    end
  end

  assign release_valid = shift_valid && shift_target != TargetOut;
  assign release_entry = shift_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      wb_valid  <= release_valid;
      out_valid <= shift_valid && shift_target == TargetOut;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      wb_addr <= shift_dest;
      wb_data <= result;
    end
  end

  assign out_data = wb_data;

  assign busy = read_valid || mul1_valid || mul2_valid || acc_in_valid || acc_valid
                || shift_valid || wb_valid || out_valid;

endmodule

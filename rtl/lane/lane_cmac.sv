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
  input  logic [35:0] issue_a_select,
  input  logic [2:0]  issue_a_word,
  input  logic [1:0]  issue_a_sample,
  input  logic        issue_a_conj,
  input  logic [1:0]  issue_b_source,
  input  logic [35:0] issue_b_select,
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
  output logic [35:0] rf_a_select,
  output logic [35:0] rf_b_select,
  input  logic [31:0] rf_a_data,
  input  logic [31:0] rf_b_data,
  output logic [31:0] h_a_select,
  output logic [31:0] h_b_select,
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
  logic [35:0] read_a_select;
  logic [31:0] read_a_h_select;
  logic        read_a_conj;
  logic [1:0]  read_b_source;
  logic [35:0] read_b_select;
  logic [31:0] read_b_h_select;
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

  // The step fields are taken every cycle, so the issue decision does not
  // gate them. read_valid qualifies them.
  always_ff @(posedge clk) begin
    read_kind       <= issue_kind;
    read_a_source   <= issue_a_source;
    read_a_select   <= issue_a_select;
    read_a_h_select <= 32'd1 << {issue_a_word, issue_a_sample};
    read_a_conj     <= issue_a_conj;
    read_b_source   <= issue_b_source;
    read_b_select   <= issue_b_select;
    read_b_h_select <= 32'd1 << {issue_b_word, issue_b_sample};
    read_b_conj     <= issue_b_conj;
    read_negate     <= issue_negate;
    read_first      <= issue_first;
    read_lambda     <= issue_lambda;
    read_last       <= issue_last;
    read_target     <= issue_target;
    read_dest       <= issue_dest;
    read_shift      <= issue_shift;
    read_column     <= issue_column;
  end

  assign rf_a_select  = read_a_select;
  assign rf_b_select  = read_b_select;
  assign h_a_select   = read_a_h_select;
  assign h_b_select   = read_b_h_select;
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
  // Multiply, first stage: nibble products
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

  // Each 16x16 product is split on the second operand into a signed top
  // nibble and three unsigned nibbles, so this stage holds a 16x4 multiply.
  function automatic logic signed [19:0] nibble_product(input logic signed [15:0] value,
                                                        input logic [15:0] factor,
                                                        input int nibble);
    logic signed [4:0]  digit;
    logic signed [19:0] product;
    if (nibble == 3) begin
      digit = $signed({factor[15], factor[15:12]});
    end else begin
      digit = $signed({1'b0, factor[4*nibble +: 4]});
    end
    product = value * digit;
    return product;
  endfunction

  logic [3:0][19:0]   rr_piece;
  logic [3:0][19:0]   ii_piece;
  logic [3:0][19:0]   ri_piece;
  logic [3:0][19:0]   ir_piece;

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
      for (int n = 0; n < 4; n++) begin
        rr_piece[n] <= nibble_product(a_re, b_re, n);
        ii_piece[n] <= nibble_product(a_im, b_im, n);
        ri_piece[n] <= nibble_product(a_re, b_im, n);
        ir_piece[n] <= nibble_product(a_im, b_re, n);
      end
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
  // Multiply, second stage: real products
  // ---------------------------------------------------------------------------

  // The carry-save rows are written out, so that synthesis builds one
  // compressor tree and a single carry chain per product.
  function automatic logic [39:0] majority(input logic [39:0] x,
                                           input logic [39:0] y,
                                           input logic [39:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  function automatic logic signed [31:0] piece_sum(input logic [3:0][19:0] piece);
    logic [39:0] row [4];
    logic [39:0] sum_first;
    logic [39:0] carry_first;
    logic [39:0] sum_second;
    logic [39:0] carry_second;
    for (int n = 0; n < 4; n++) begin
      row[n] = 40'($signed(piece[n])) << (4 * n);
    end

    sum_first    = row[0] ^ row[1] ^ row[2];
    carry_first  = majority(row[0], row[1], row[2]) << 1;

    sum_second   = sum_first ^ carry_first ^ row[3];
    carry_second = majority(sum_first, carry_first, row[3]) << 1;

    return 32'(sum_second + carry_second);
  endfunction

  logic signed [31:0] rr;
  logic signed [31:0] ii;
  logic signed [31:0] ri;
  logic signed [31:0] ir;

  // Conjugation and negation become inversions of the two terms of each
  // complex part, so -32768 is never negated.
  logic        mul3_valid;
  logic [31:0] mul3_pass;
  logic [1:0]  mul3_kind;
  logic        re_invert_x;
  logic        re_invert_y;
  logic        im_invert_x;
  logic        im_invert_y;
  logic        mul3_first;
  logic        mul3_lambda;
  logic        mul3_last;
  logic [2:0]  mul3_target;
  logic [5:0]  mul3_dest;
  logic [2:0]  mul3_shift;
  logic [2:0]  mul3_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul3_valid <= 1'b0;
    end else begin
      mul3_valid <= mul2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mul2_valid) begin
      rr          <= piece_sum(rr_piece);
      ii          <= piece_sum(ii_piece);
      ri          <= piece_sum(ri_piece);
      ir          <= piece_sum(ir_piece);
      mul3_pass   <= mul2_pass;
      mul3_kind   <= mul2_kind;
      if (mul2_kind == KindLoad || mul2_kind == KindWide) begin
        re_invert_x <= mul2_negate;
        re_invert_y <= mul2_negate;
        im_invert_x <= mul2_negate;
        im_invert_y <= mul2_negate;
      end else begin
        re_invert_x <= mul2_negate;
        re_invert_y <= mul2_negate ^ (mul2_a_conj == mul2_b_conj);
        im_invert_x <= mul2_negate ^ mul2_b_conj;
        im_invert_y <= mul2_negate ^ mul2_a_conj;
      end
      mul3_first  <= mul2_first;
      mul3_lambda <= mul2_lambda;
      mul3_last   <= mul2_last;
      mul3_target <= mul2_target;
      mul3_dest   <= mul2_dest;
      mul3_shift  <= mul2_shift;
      mul3_column <= mul2_column;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply, third stage: complex product
  // ---------------------------------------------------------------------------

  // x and y with inversion flags give x' + y' + flags, that is +-x +-y
  function automatic logic [39:0] signed_pair(input logic [39:0] x,
                                              input logic [39:0] y,
                                              input logic        invert_x,
                                              input logic        invert_y);
    logic [39:0] term_x;
    logic [39:0] term_y;
    logic [39:0] flags;
    logic [39:0] sum;
    logic [39:0] carry;
    term_x = x ^ {40{invert_x}};
    term_y = y ^ {40{invert_y}};
    flags  = {38'd0, invert_x & invert_y, invert_x ^ invert_y};
    sum    = term_x ^ term_y ^ flags;
    carry  = majority(term_x, term_y, flags) << 1;
    return sum + carry;
  endfunction

  logic [39:0] re_x;
  logic [39:0] re_y;
  logic [39:0] im_x;
  logic [39:0] im_y;

  always_comb begin
    case (mul3_kind)
      KindLoad: begin
        re_x = 40'($signed(mul3_pass[15:0])) << 15;
        re_y = 40'd0;
        im_x = 40'($signed(mul3_pass[31:16])) << 15;
        im_y = 40'd0;
      end
      KindWide: begin
        re_x = {2'b00, mul3_pass, 6'd0};
        re_y = 40'd0;
        im_x = 40'd0;
        im_y = 40'd0;
      end
      default: begin
        re_x = 40'(rr);
        re_y = 40'(ii);
        im_x = 40'(ri);
        im_y = 40'(ir);
      end
    endcase
  end

  logic               acc_in_valid;
  logic signed [39:0] product_re;
  logic signed [39:0] product_im;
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
      acc_in_valid <= mul3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mul3_valid) begin
      product_re    <= signed_pair(re_x, re_y, re_invert_x, re_invert_y);
      product_im    <= signed_pair(im_x, im_y, im_invert_x, im_invert_y);
      acc_in_first  <= mul3_first;
      acc_in_lambda <= mul3_lambda;
      acc_in_last   <= mul3_last;
      acc_in_target <= mul3_target;
      acc_in_dest   <= mul3_dest;
      acc_in_shift  <= mul3_shift;
      acc_in_column <= mul3_column;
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
      acc_re     <= base_re + product_re;
      acc_im     <= base_im + product_im;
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

  assign busy = read_valid || mul1_valid || mul2_valid || mul3_valid || acc_in_valid || acc_valid
                || shift_valid || wb_valid || out_valid;

endmodule

// ---------------------------------------------------------------------------
// lane_sequencer.sv : step program, scoreboard and block scaling
// ---------------------------------------------------------------------------
module lane_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // subbands
  input  logic        available,
  input  logic [2:0]  start_slot,
  input  logic [7:0]  start_tag,
  output logic        start,
  input  logic [31:0] cfg_lambda,

  // issued step
  output logic        issue,
  output logic [1:0]  issue_kind,
  output logic [1:0]  issue_a_source,
  output logic [35:0] issue_a_select,
  output logic [2:0]  issue_a_word,
  output logic [1:0]  issue_a_sample,
  output logic        issue_a_conj,
  output logic [1:0]  issue_b_source,
  output logic [35:0] issue_b_select,
  output logic [2:0]  issue_b_word,
  output logic [1:0]  issue_b_sample,
  output logic        issue_b_conj,
  output logic        issue_negate,
  output logic        issue_first,
  output logic        issue_lambda,
  output logic        issue_last,
  output logic [2:0]  issue_target,
  output logic [5:0]  issue_dest,
  output logic [2:0]  issue_shift,
  output logic [2:0]  issue_column,

  // estimate reads carried by the step
  output logic        fetch_issue,
  output logic        fetch_first_valid,
  output logic [4:0]  fetch_first_addr,
  output logic [2:0]  fetch_first_dest,
  output logic        fetch_second_valid,
  output logic [4:0]  fetch_second_addr,
  output logic [2:0]  fetch_second_dest,
  output logic        fetch_last,
  output logic [2:0]  slot,

  // scoreboard release
  input  logic        release_valid,
  input  logic [5:0]  release_entry,
  input  logic        pivot_release_valid,
  input  logic [2:0]  pivot_release_column,

  // finished dot products
  input  logic        done_valid,
  input  logic [2:0]  done_target,
  input  logic [39:0] done_value,

  // scaling state
  input  logic [4:0]  linv_exponent,
  output logic [31:0] lambda,
  output logic [5:0]  gram_shift,
  output logic [5:0]  ginv_shift,
  output logic [5:0]  precoder_shift,

  // output buffer
  input  logic        credit_empty,
  output logic        claim,
  output logic [7:0]  out_tag,

  output logic        busy
);

  localparam logic [3:0] PhaseIdle     = 4'd0;
  localparam logic [3:0] PhaseLoad     = 4'd1;
  localparam logic [3:0] PhaseGramDiag = 4'd2;
  localparam logic [3:0] PhaseGramOff  = 4'd3;
  localparam logic [3:0] PhaseGramNorm = 4'd4;
  localparam logic [3:0] PhaseChol     = 4'd5;
  localparam logic [3:0] PhaseInverse  = 4'd6;
  localparam logic [3:0] PhaseNorm     = 4'd7;
  localparam logic [3:0] PhaseGinv     = 4'd8;
  localparam logic [3:0] PhasePrecoder = 4'd9;

  // Cholesky steps: pivot, column terms, column scaling
  localparam logic [1:0] CholPivot = 2'd0;
  localparam logic [1:0] CholTerm  = 2'd1;
  localparam logic [1:0] CholScale = 2'd2;

  // inverse steps: row terms, row scaling, diagonal
  localparam logic [1:0] InvTerm     = 2'd0;
  localparam logic [1:0] InvScale    = 2'd1;
  localparam logic [1:0] InvDiagonal = 2'd2;

  localparam logic [1:0] KindMac  = 2'd0;
  localparam logic [1:0] KindLoad = 2'd1;
  localparam logic [1:0] KindWide = 2'd2;

  localparam logic [1:0] SourceReg   = 2'd0;
  localparam logic [1:0] SourceH     = 2'd1;
  localparam logic [1:0] SourcePivot = 2'd2;

  localparam logic [2:0] TargetNone  = 3'd0;
  localparam logic [2:0] TargetReg   = 3'd1;
  localparam logic [2:0] TargetWide  = 3'd2;
  localparam logic [2:0] TargetRsqrt = 3'd3;
  localparam logic [2:0] TargetNorm  = 3'd4;
  localparam logic [2:0] TargetOut   = 3'd5;

  localparam logic [2:0] ShiftGram     = 3'd0;
  localparam logic [2:0] ShiftFixed    = 3'd1;
  localparam logic [2:0] ShiftColumn   = 3'd2;
  localparam logic [2:0] ShiftDiagonal = 3'd3;
  localparam logic [2:0] ShiftGinv     = 3'd4;
  localparam logic [2:0] ShiftPrecoder = 3'd5;
  localparam logic [2:0] ShiftWide     = 3'd6;

  function automatic logic [5:0] entry_of(input logic [2:0] row, input logic [2:0] col);
    logic [5:0] row_base;
    case (row)
      3'd0:    row_base = 6'd0;
      3'd1:    row_base = 6'd1;
      3'd2:    row_base = 6'd3;
      3'd3:    row_base = 6'd6;
      3'd4:    row_base = 6'd10;
      3'd5:    row_base = 6'd15;
      3'd6:    row_base = 6'd21;
      default: row_base = 6'd28;
    endcase
    entry_of = row_base + {3'd0, col};
  endfunction

  function automatic logic [5:0] block_shift(input logic [39:0] value);
    block_shift = 6'd0;
    for (int b = 15; b < 40; b++) begin
      if (value[b]) begin
        block_shift = 6'(b - 14);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Loop counters of the next step
  // ---------------------------------------------------------------------------

  logic [3:0] phase;
  logic [1:0] part;
  logic [3:0] x;
  logic [2:0] y;
  logic [3:0] k;

  logic [3:0] phase_next;
  logic [1:0] part_next;
  logic [3:0] x_next;
  logic [2:0] y_next;
  logic [3:0] k_next;

  logic [2:0] x3;
  logic [2:0] k3;
  logic [2:0] k_less;

  assign x3     = x[2:0];
  assign k3     = k[2:0];
  assign k_less = k3 - 3'd1;

  always_comb begin
    phase_next = phase;
    part_next  = part;
    x_next     = x;
    y_next     = y;
    k_next     = k;
    case (phase)
      PhaseLoad: begin
        if (k < 4'd3) begin
          k_next = k + 4'd1;
        end else begin
          phase_next = PhaseGramDiag;
          x_next     = 4'd0;
          k_next     = 4'd0;
        end
      end
      PhaseGramDiag: begin
        if (k < 4'd15) begin
          k_next = k + 4'd1;
        end else if (x < 4'd7) begin
          x_next = x + 4'd1;
          k_next = 4'd0;
        end else begin
          phase_next = PhaseGramOff;
          x_next     = 4'd7;
          y_next     = 3'd0;
          k_next     = 4'd0;
        end
      end
      PhaseGramOff: begin
        if (k < 4'd15) begin
          k_next = k + 4'd1;
        end else if (y < x3 - 3'd1) begin
          y_next = y + 3'd1;
          k_next = 4'd0;
        end else if (x > 4'd1) begin
          x_next = x - 4'd1;
          y_next = 3'd0;
          k_next = 4'd0;
        end else begin
          phase_next = PhaseGramNorm;
          x_next     = 4'd0;
        end
      end
      PhaseGramNorm: begin
        if (x < 4'd7) begin
          x_next = x + 4'd1;
        end else begin
          phase_next = PhaseChol;
          part_next  = CholPivot;
          x_next     = 4'd0;
          k_next     = 4'd0;
        end
      end
      PhaseChol: begin
        case (part)
          CholPivot: begin
            if (k3 < x3) begin
              k_next = k + 4'd1;
            end else if (x3 == 3'd7) begin
              phase_next = PhaseInverse;
              part_next  = InvDiagonal;
              x_next     = 4'd0;
            end else if (x3 == 3'd0) begin
              part_next = CholScale;
              y_next    = 3'd1;
            end else begin
              part_next = CholTerm;
              y_next    = x3 + 3'd1;
              k_next    = 4'd0;
            end
          end
          CholTerm: begin
            if (k3 < x3) begin
              k_next = k + 4'd1;
            end else if (y < 3'd7) begin
              y_next = y + 3'd1;
              k_next = 4'd0;
            end else begin
              part_next = CholScale;
              y_next    = x3 + 3'd1;
            end
          end
          default: begin
            if (y < 3'd7) begin
              y_next = y + 3'd1;
            end else begin
              part_next = CholPivot;
              x_next    = x + 4'd1;
              k_next    = 4'd0;
            end
          end
        endcase
      end
      PhaseInverse: begin
        case (part)
          InvTerm: begin
            if (k3 < x3 - 3'd1) begin
              k_next = k + 4'd1;
            end else if (y < x3 - 3'd1) begin
              y_next = y + 3'd1;
              k_next = {1'b0, y + 3'd1};
            end else begin
              part_next = InvScale;
              y_next    = 3'd0;
            end
          end
          InvScale: begin
            if (y < x3 - 3'd1) begin
              y_next = y + 3'd1;
            end else begin
              part_next = InvDiagonal;
            end
          end
          default: begin
            if (x3 < 3'd7) begin
              part_next = InvTerm;
              x_next    = x + 4'd1;
              y_next    = 3'd0;
              k_next    = 4'd0;
            end else begin
              phase_next = PhaseNorm;
              x_next     = 4'd0;
              k_next     = 4'd0;
            end
          end
        endcase
      end
      PhaseNorm: begin
        if (k < 4'd7) begin
          k_next = k + 4'd1;
        end else if (x < 4'd7) begin
          x_next = x + 4'd1;
          k_next = x + 4'd1;
        end else begin
          phase_next = PhaseGinv;
          x_next     = 4'd0;
          y_next     = 3'd0;
          k_next     = 4'd0;
        end
      end
      PhaseGinv: begin
        if (k < 4'd7) begin
          k_next = k + 4'd1;
        end else if (y < x3) begin
          y_next = y + 3'd1;
          k_next = x;
        end else if (x < 4'd7) begin
          x_next = x + 4'd1;
          y_next = 3'd0;
          k_next = x + 4'd1;
        end else begin
          phase_next = PhasePrecoder;
          x_next     = 4'd0;
          y_next     = 3'd0;
          k_next     = 4'd0;
        end
      end
      PhasePrecoder: begin
        if (k < 4'd7) begin
          k_next = k + 4'd1;
        end else if (y < 3'd7) begin
          y_next = y + 3'd1;
          k_next = 4'd0;
        end else if (x < 4'd15) begin
          x_next = x + 4'd1;
          y_next = 3'd0;
          k_next = 4'd0;
        end else begin
          phase_next = PhaseIdle;
        end
      end
      default: begin
        phase_next = PhaseIdle;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Step decode
  // ---------------------------------------------------------------------------

  logic       d_compute;
  logic [1:0] d_kind;
  logic [1:0] d_a_source;
  logic [5:0] d_a_entry;
  logic [2:0] d_a_word;
  logic [1:0] d_a_sample;
  logic       d_a_conj;
  logic [1:0] d_b_source;
  logic [5:0] d_b_entry;
  logic [2:0] d_b_word;
  logic [1:0] d_b_sample;
  logic       d_b_conj;
  logic       d_negate;
  logic       d_first;
  logic       d_lambda;
  logic       d_last;
  logic [2:0] d_target;
  logic [5:0] d_dest;
  logic [2:0] d_shift;
  logic [2:0] d_column;
  logic       d_barrier;
  logic       d_claim;
  logic       d_precoder_start;
  logic       d_first_valid;
  logic [4:0] d_first_addr;
  logic [2:0] d_first_dest;
  logic       d_second_valid;
  logic [4:0] d_second_addr;
  logic [2:0] d_second_dest;
  logic       d_fetch_last;

  always_comb begin
    d_compute        = 1'b1;
    d_kind           = KindMac;
    d_a_source       = SourceReg;
    d_a_entry        = 6'd0;
    d_a_word         = 3'd0;
    d_a_sample       = 2'd0;
    d_a_conj         = 1'b0;
    d_b_source       = SourceReg;
    d_b_entry        = 6'd0;
    d_b_word         = 3'd0;
    d_b_sample       = 2'd0;
    d_b_conj         = 1'b0;
    d_negate         = 1'b0;
    d_first          = 1'b1;
    d_lambda         = 1'b0;
    d_last           = 1'b1;
    d_target         = TargetNone;
    d_dest           = 6'd0;
    d_shift          = ShiftFixed;
    d_column         = 3'd0;
    d_barrier        = 1'b0;
    d_claim          = 1'b0;
    d_precoder_start = 1'b0;
    d_first_valid    = 1'b0;
    d_first_addr     = 5'd0;
    d_first_dest     = 3'd0;
    d_second_valid   = 1'b0;
    d_second_addr    = 5'd0;
    d_second_dest    = 3'd0;
    d_fetch_last     = 1'b0;

    case (phase)
      // row 0 of the estimate into the row buffer
      PhaseLoad: begin
        d_compute     = 1'b0;
        d_first_valid = 1'b1;
        d_first_addr  = {3'd0, k[1:0]};
        d_first_dest  = {1'b0, k[1:0]};
      end

      // G(u,u) + lambda, kept wide
      PhaseGramDiag: begin
        d_a_source = SourceH;
        d_a_word   = {1'b0, k[3:2]};
        d_a_sample = k[1:0];
        d_b_source = SourceH;
        d_b_word   = {1'b0, k[3:2]};
        d_b_sample = k[1:0];
        d_b_conj   = 1'b1;
        d_first    = k == 4'd0;
        d_lambda   = 1'b1;
        d_last     = k == 4'd15;
        d_target   = TargetWide;
        d_dest     = entry_of(x3, x3);
        d_shift    = ShiftWide;
        if (k[1:0] == 2'd3) begin
          d_first_valid = 1'b1;
          if (x3 != 3'd7) begin
            d_first_addr = {x3 + 3'd1, k[3:2]};
            d_first_dest = {1'b0, k[3:2]};
          end else begin
            d_first_addr = {3'd0, k[3:2]};
            d_first_dest = {1'b1, k[3:2]};
          end
        end
      end

      // G(u,v), row u in words 0-3 and row v in words 4-7
      PhaseGramOff: begin
        d_a_source = SourceH;
        d_a_word   = {1'b0, k[3:2]};
        d_a_sample = k[1:0];
        d_b_source = SourceH;
        d_b_word   = {1'b1, k[3:2]};
        d_b_sample = k[1:0];
        d_b_conj   = 1'b1;
        d_first    = k == 4'd0;
        d_last     = k == 4'd15;
        d_target   = TargetReg;
        d_dest     = entry_of(x3, y);
        d_shift    = ShiftGram;
        if (k[1:0] == 2'd3) begin
          if (y < x3 - 3'd1) begin
            d_first_valid = 1'b1;
            d_first_addr  = {y + 3'd1, k[3:2]};
            d_first_dest  = {1'b1, k[3:2]};
          end else if (x3 > 3'd1) begin
            d_first_valid  = 1'b1;
            d_first_addr   = {x3 - 3'd1, k[3:2]};
            d_first_dest   = {1'b0, k[3:2]};
            d_second_valid = 1'b1;
            d_second_addr  = {3'd0, k[3:2]};
            d_second_dest  = {1'b1, k[3:2]};
          end
        end
      end

      // diagonal to the block format
      PhaseGramNorm: begin
        d_kind    = KindWide;
        d_a_entry = entry_of(x3, x3);
        d_target  = TargetReg;
        d_dest    = entry_of(x3, x3);
        d_shift   = ShiftGram;
      end

      PhaseChol: begin
        d_column = x3;
        case (part)
          // pivot G(j,j) - sum |L(j,k)|^2 to the reciprocal square root
          CholPivot: begin
            if (k3 == 3'd0) begin
              d_kind    = KindLoad;
              d_a_entry = entry_of(x3, x3);
            end else begin
              d_a_entry = entry_of(x3, k_less);
              d_b_entry = entry_of(x3, k_less);
              d_b_conj  = 1'b1;
              d_negate  = 1'b1;
            end
            d_first  = k3 == 3'd0;
            d_last   = k3 == x3;
            d_target = TargetRsqrt;
          end
          // G(i,j) - sum L(i,k) L(j,k)*
          CholTerm: begin
            if (k3 == 3'd0) begin
              d_kind    = KindLoad;
              d_a_entry = entry_of(y, x3);
            end else begin
              d_a_entry = entry_of(y, k_less);
              d_b_entry = entry_of(x3, k_less);
              d_b_conj  = 1'b1;
              d_negate  = 1'b1;
            end
            d_first  = k3 == 3'd0;
            d_last   = k3 == x3;
            d_target = TargetReg;
            d_dest   = entry_of(y, x3);
            d_shift  = ShiftFixed;
          end
          // L(i,j) = term * r(j)
          default: begin
            d_a_entry  = entry_of(y, x3);
            d_b_source = SourcePivot;
            d_target   = TargetReg;
            d_dest     = entry_of(y, x3);
            d_shift    = ShiftColumn;
          end
        endcase
      end

      PhaseInverse: begin
        d_column = x3;
        case (part)
          // sum L(i,k) Linv(k,j), k = j .. i-1
          InvTerm: begin
            d_a_entry = entry_of(x3, k3);
            d_b_entry = entry_of(k3, y);
            d_first   = k3 == y;
            d_last    = k3 == x3 - 3'd1;
            d_target  = TargetReg;
            d_dest    = entry_of(x3, y);
            d_shift   = ShiftFixed;
          end
          // Linv(i,j) = -r(i) * sum
          InvScale: begin
            d_a_entry  = entry_of(x3, y);
            d_b_source = SourcePivot;
            d_negate   = 1'b1;
            d_target   = TargetReg;
            d_dest     = entry_of(x3, y);
            d_shift    = ShiftColumn;
          end
          // Linv(i,i) = r(i) in the block format, which needs every pivot
          default: begin
            d_kind     = KindLoad;
            d_a_source = SourcePivot;
            d_target   = TargetReg;
            d_dest     = entry_of(x3, x3);
            d_shift    = ShiftDiagonal;
            d_barrier  = x3 == 3'd0;
          end
        endcase
      end

      // column norms of Linv for the G^-1 block shift
      PhaseNorm: begin
        d_a_entry = entry_of(k3, x3);
        d_a_conj  = 1'b1;
        d_b_entry = entry_of(k3, x3);
        d_first   = k3 == x3;
        d_last    = k3 == 3'd7;
        d_target  = TargetNorm;
      end

      // G^-1(a,b) = sum Linv(k,a)* Linv(k,b), in place
      PhaseGinv: begin
        d_a_entry = entry_of(k3, x3);
        d_a_conj  = 1'b1;
        d_b_entry = entry_of(k3, y);
        d_first   = k3 == x3;
        d_last    = k3 == 3'd7;
        d_target  = TargetReg;
        d_dest    = entry_of(x3, y);
        d_shift   = ShiftGinv;
        if (x3 == 3'd7) begin
          d_first_valid = 1'b1;
          d_first_addr  = {y, 2'd0};
          d_first_dest  = y;
        end
      end

      // W(c,u) = sum H(v,c)* G^-1(v,u)
      PhasePrecoder: begin
        d_a_source = SourceH;
        d_a_word   = k3;
        d_a_sample = x[1:0];
        d_a_conj   = 1'b1;
        if (k3 >= y) begin
          d_b_entry = entry_of(k3, y);
        end else begin
          d_b_entry = entry_of(y, k3);
          d_b_conj  = 1'b1;
        end
        d_first          = k3 == 3'd0;
        d_last           = k3 == 3'd7;
        d_target         = TargetOut;
        d_shift          = ShiftPrecoder;
        d_claim          = k3 == 3'd0;
        d_precoder_start = x == 4'd0 && y == 3'd0 && k3 == 3'd0;
        if (y == 3'd7 && x[1:0] == 2'd3 && x != 4'd15) begin
          d_first_valid = 1'b1;
          d_first_addr  = {k3, x[3:2] + 2'd1};
          d_first_dest  = k3;
          d_fetch_last  = x == 4'd11 && k3 == 3'd7;
        end
      end

      default: begin
        d_compute = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Step register and issue
  // ---------------------------------------------------------------------------

  logic       s_valid;
  logic       s_compute;
  logic       s_reads_pivot;
  logic       s_barrier;
  logic       s_claim;
  logic       s_precoder_start;
  logic [35:0] pending;
  logic [7:0]  pivot_pending;
  logic        hazard;
  logic        step_issue;
  logic        load_step;

  always_comb begin
    hazard = 1'b0;
    if ((pending & (issue_a_select | issue_b_select)) != 36'd0) begin
      hazard = 1'b1;
    end
    if (s_reads_pivot && pivot_pending[issue_column]) begin
      hazard = 1'b1;
    end
    if (s_barrier && pivot_pending != 8'd0) begin
      hazard = 1'b1;
    end
    if (s_claim && credit_empty) begin
      hazard = 1'b1;
    end
  end

  // Register operands are read through one-hot selects, which also feed the
  // scoreboard check. A step that reads no register has an empty select.
  logic reads_a;
  logic reads_b;

  assign reads_a = d_compute && d_a_source == SourceReg;
  assign reads_b = d_compute && d_kind == KindMac && d_b_source == SourceReg;

  assign step_issue = s_valid && !hazard;
  assign load_step  = !s_valid || step_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= PhaseIdle;
      part    <= 2'd0;
      x       <= 4'd0;
      y       <= 3'd0;
      k       <= 4'd0;
      s_valid <= 1'b0;
    end else begin
      if (phase == PhaseIdle) begin
        if (available) begin
          phase <= PhaseLoad;
          k     <= 4'd0;
        end
      end else if (load_step) begin
        phase <= phase_next;
        part  <= part_next;
        x     <= x_next;
        y     <= y_next;
        k     <= k_next;
      end
      if (load_step) begin
        s_valid <= phase != PhaseIdle;
      end
    end
  end

  assign start = phase == PhaseIdle && available;

  always_ff @(posedge clk) begin
    if (load_step) begin
      s_compute        <= d_compute;
      s_reads_pivot    <= d_compute && (d_a_source == SourcePivot || d_b_source == SourcePivot);
      s_barrier        <= d_barrier;
      s_claim          <= d_claim;
      s_precoder_start <= d_precoder_start;
      issue_kind       <= d_kind;
      issue_a_source   <= d_a_source;
      issue_a_select   <= reads_a ? 36'd1 << d_a_entry : 36'd0;
      issue_a_word     <= d_a_word;
      issue_a_sample   <= d_a_sample;
      issue_a_conj     <= d_a_conj;
      issue_b_source   <= d_b_source;
      issue_b_select   <= reads_b ? 36'd1 << d_b_entry : 36'd0;
      issue_b_word     <= d_b_word;
      issue_b_sample   <= d_b_sample;
      issue_b_conj     <= d_b_conj;
      issue_negate     <= d_negate;
      issue_first      <= d_first;
      issue_lambda     <= d_lambda;
      issue_last       <= d_last;
      issue_target     <= d_target;
      issue_dest       <= d_dest;
      issue_shift      <= d_shift;
      issue_column     <= d_column;
      fetch_first_valid  <= d_first_valid;
      fetch_first_addr   <= d_first_addr;
      fetch_first_dest   <= d_first_dest;
      fetch_second_valid <= d_second_valid;
      fetch_second_addr  <= d_second_addr;
      fetch_second_dest  <= d_second_dest;
      fetch_last         <= d_fetch_last;
    end
  end

  // The multiply-accumulate unit sees only computing steps. Steps that only
  // load the row buffer issue too, for their estimate reads.
  assign issue       = step_issue && s_compute;
  assign fetch_issue = step_issue;
  assign claim       = step_issue && s_claim;

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  // An entry is pending from the issue of its last step until its writeback
  // is one cycle from the register file. A new write wins over a release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 36'd0;
      pivot_pending <= 8'd0;
    end else begin
      for (int e = 0; e < 36; e++) begin
        if (issue && issue_last && issue_dest == 6'(e)
            && (issue_target == TargetReg || issue_target == TargetWide)) begin
          pending[e] <= 1'b1;
        end else if (release_valid && release_entry == 6'(e)) begin
          pending[e] <= 1'b0;
        end
      end
      for (int c = 0; c < 8; c++) begin
        if (issue && issue_last && issue_target == TargetRsqrt && issue_column == 3'(c)) begin
          pivot_pending[c] <= 1'b1;
        end else if (pivot_release_valid && pivot_release_column == 3'(c)) begin
          pivot_pending[c] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Subband state and block scaling
  // ---------------------------------------------------------------------------

  logic [39:0] diagonal_or;
  logic [39:0] norm_or;
  logic [7:0]  subband_tag;

  always_ff @(posedge clk) begin
    if (start) begin
      slot        <= start_slot;
      subband_tag <= start_tag;
      lambda      <= cfg_lambda;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      diagonal_or <= 40'd0;
      norm_or     <= 40'd0;
    end else if (done_valid) begin
      if (done_target == TargetWide) begin
        diagonal_or <= diagonal_or | done_value;
      end
      if (done_target == TargetNorm) begin
        norm_or <= norm_or | done_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    gram_shift <= block_shift(diagonal_or);
    ginv_shift <= block_shift(norm_or);
  end

  // The precoder shift is held for the whole precoder phase, because the
  // next subband starts before the last precoder steps are written back.
  logic signed [8:0] precoder_shift_raw;

  assign precoder_shift_raw = 9'sd18 + $signed({3'd0, gram_shift}) - $signed({3'd0, linv_exponent, 1'b0})
                              - $signed({3'd0, ginv_shift});

  always_ff @(posedge clk) begin
    if (step_issue && s_precoder_start) begin
      out_tag <= subband_tag;
      if (precoder_shift_raw < 9'sd0) begin
        precoder_shift <= 6'd0;
      end else if (precoder_shift_raw > 9'sd39) begin
        precoder_shift <= 6'd39;
      end else begin
        precoder_shift <= precoder_shift_raw[5:0];
      end
    end
  end

  assign busy = phase != PhaseIdle || s_valid;

endmodule

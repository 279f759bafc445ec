// ---------------------------------------------------------------------------
// top_regs.sv : register file and memory port master, clk domain
// ---------------------------------------------------------------------------
module top_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  input  logic             request_write,
  input  logic [15:0]      request_addr,
  input  logic [31:0]      request_wdata,
  input  logic [3:0]       request_wstrb,
  output logic             reply,
  output logic             reply_error,
  output logic [31:0]      reply_rdata,
  output logic             regs_busy,

  output logic [31:0]      lambda,
  input  logic [3:0]       lane_busy,
  input  logic [3:0][15:0] lane_drops,
  input  logic             analog_busy,
  input  logic             subband_started,
  input  logic             precoder_sent,
  input  logic             beam_accepted,

  output logic             mem_req,
  output logic             mem_we,
  output logic [12:0]      mem_addr,
  output logic [31:0]      mem_wdata,
  input  logic [31:0]      mem_rdata,
  input  logic             mem_rvalid
);

  localparam logic [31:0] IDENTIFIER   = 32'h4246_5701;
  localparam logic [31:0] LAMBDA_RESET = 32'h0001_0000;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    RESPOND,
    READ_WAIT
  } state_t;

  state_t           state;

  logic             register_page;
  logic             codebook_window;
  logic             calibration_window;
  logic             target_register;
  logic             target_memory;
  logic             target_error;
  logic [3:0]       register_index;
  logic [12:0]      memory_addr;

  logic [3:0]       lane_busy_q;
  logic [3:0][15:0] lane_drops_q;
  logic             analog_busy_q;
  logic [31:0]      subbands;
  logic [31:0]      precoders;
  logic [31:0]      beams;
  logic [31:0]      subbands_q;
  logic [31:0]      precoders_q;
  logic [31:0]      beams_q;
  logic [31:0]      register_value;
  logic             register_mapped;
  logic [31:0]      register_value_q;
  logic             register_mapped_q;

  // The request fields are read straight from the aclk command registers,
  // which hold still until the reply has been taken, so no copy is kept.
  assign register_page      = request_addr[15:6] == 10'd0;
  assign codebook_window    = request_addr[15:14] == 2'b01 && request_addr[5:4] != 2'b11;
  assign calibration_window = request_addr[15:11] == 5'b10000;

  // request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      reply   <= 1'b0;
      mem_req <= 1'b0;
    end else begin
      reply   <= 1'b0;
      mem_req <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (target_memory && !request_write) begin
            mem_req <= 1'b1;
            state   <= READ_WAIT;
          end else begin
            mem_req <= target_memory;
            state   <= RESPOND;
          end
        end
        RESPOND: begin
          reply <= 1'b1;
          state <= IDLE;
        end
        READ_WAIT: begin
          if (mem_rvalid) begin
            reply <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign regs_busy = state != IDLE || reply;

  // A memory window write needs all four strobes because the partition
  // stages whole words only.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      target_register <= register_page;
      target_memory   <= (codebook_window || calibration_window) && (!request_write || request_wstrb == 4'hF);
      target_error    <= !register_page && !((codebook_window || calibration_window) && (!request_write || request_wstrb == 4'hF));
      register_index  <= request_addr[5:2];
      memory_addr     <= calibration_window ? {1'b1, 3'b000, request_addr[10:2]} : {1'b0, request_addr[13:2]};
    end
  end

  // memory port
  always_ff @(posedge clk) begin
    if (state == EXECUTE && target_memory) begin
      mem_we    <= request_write;
      mem_addr  <= memory_addr;
      mem_wdata <= request_wdata;
    end
  end

  // status copies
  always_ff @(posedge clk) begin
    lane_busy_q   <= lane_busy;
    lane_drops_q  <= lane_drops;
    analog_busy_q <= analog_busy;
  end

  // counters
  // Each counter is two 16-bit halves, with a register that holds whether
  // the low half is all ones. The upper half's carry then starts at that
  // register instead of passing the low half's sixteen bits, and the event
  // pulse, which comes late from the precoder merge, passes one half's carry
  // alone. The routed B0 layout timed the plain 32-bit carry of PRECODERS at
  // -10.1 ps (SS), with eleven gates behind the merge's register. The count
  // is the same in every cycle as a plain 32-bit counter's.
  logic [2:0]       count_event;
  logic [2:0][15:0] count_low;
  logic [2:0][15:0] count_high;
  logic [2:0]       count_low_full;

  assign count_event = {beam_accepted, precoder_sent, subband_started};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low      <= '0;
      count_high     <= '0;
      count_low_full <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (count_event[k]) begin
          count_low[k]      <= count_low[k] + 16'd1;
          count_low_full[k] <= count_low[k] == 16'hfffe;
          if (count_low_full[k]) begin
            count_high[k] <= count_high[k] + 16'd1;
          end
        end
      end
    end
  end

  assign subbands  = {count_high[0], count_low[0]};
  assign precoders = {count_high[1], count_low[1]};
  assign beams     = {count_high[2], count_low[2]};

  // The read multiplexer reads copies of the counters. Read straight from
  // them, it drew each counter's carry logic apart: in B0's placement the
  // carry of SUBBANDS ran over two wires of 130 to 150 ps each (-179.2 ps at
  // SS). A copy is one cycle late, within the one cycle that a read may
  // return.
  always_ff @(posedge clk) begin
    subbands_q  <= subbands;
    precoders_q <= precoders;
    beams_q     <= beams;
  end

  // lambda
  // The write lands one cycle after the decode, because lambda fans out to
  // all four lanes and the decode and the fan-out do not fit in one cycle.
  logic [3:0]  lambda_strobe;
  logic [31:0] lambda_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lambda_strobe <= 4'd0;
    end else if (state == EXECUTE && target_register && request_write && register_index == 4'd1) begin
      lambda_strobe <= request_wstrb;
    end else begin
      lambda_strobe <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    lambda_data <= request_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lambda <= LAMBDA_RESET;
    end else begin
      for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
        if (lambda_strobe[byte_lane]) begin
          lambda[8*byte_lane +: 8] <= lambda_data[8*byte_lane +: 8];
        end
      end
    end
  end

  // read multiplexer
  always_comb begin
    register_value  = 32'd0;
    register_mapped = 1'b1;
    case (register_index)
      4'd0:    register_value = IDENTIFIER;
      4'd1:    register_value = lambda;
      4'd2:    register_value = {27'd0, analog_busy_q, lane_busy_q};
      4'd4:    register_value = {16'd0, lane_drops_q[0]};
      4'd5:    register_value = {16'd0, lane_drops_q[1]};
      4'd6:    register_value = {16'd0, lane_drops_q[2]};
      4'd7:    register_value = {16'd0, lane_drops_q[3]};
      4'd8:    register_value = subbands_q;
      4'd9:    register_value = precoders_q;
      4'd10:   register_value = beams_q;
      default: register_mapped = 1'b0;
    endcase
  end

  // The read multiplexer gathers status from across the die, so its output
  // is registered before the reply: register accesses are answered in
  // RESPOND, one cycle after EXECUTE, from the value taken in EXECUTE.
  always_ff @(posedge clk) begin
    register_value_q  <= register_value;
    register_mapped_q <= register_mapped;
  end

  // reply
  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      reply_error <= target_error || (target_register && !register_mapped_q);
      reply_rdata <= (target_register && !request_write) ? register_value_q : 32'd0;
    end else if (state == READ_WAIT && mem_rvalid) begin
      reply_error <= 1'b0;
      reply_rdata <= mem_rdata;
    end
  end

endmodule

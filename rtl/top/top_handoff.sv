// ---------------------------------------------------------------------------
// top_handoff.sv : register access hand-off between aclk and clk
// ---------------------------------------------------------------------------
module top_handoff (
  input  logic        clk,
  input  logic        aclk,
  input  logic        clk_rst_n,
  input  logic        aclk_rst_n,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [15:0] command_addr,
  input  logic [31:0] command_wdata,
  input  logic [3:0]  command_wstrb,
  input  logic        response_taken,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        clk_busy,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        reply,
  input  logic        reply_error,
  input  logic [31:0] reply_rdata,
  input  logic        regs_busy
);

  logic aclk_toggle;
  logic toggle_copy;
  logic phase;
  logic taken;
  logic discard;

  // aclk phase
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      aclk_toggle <= 1'b0;
    end else begin
      aclk_toggle <= !aclk_toggle;
    end
  end

  always_ff @(posedge clk) begin
    toggle_copy <= aclk_toggle;
  end

  assign phase = aclk_toggle ^ toggle_copy;

  // commands
  assign request       = phase && command_valid;
  assign request_write = command_write;
  assign request_addr  = command_addr;
  assign request_wdata = command_wdata;
  assign request_wstrb = command_wstrb;

  // An access under way when aresetn arrives runs to its end on the clk
  // side, so the memory port stays in protocol, and its reply is dropped.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      discard <= 1'b0;
    end else if (reply) begin
      discard <= 1'b0;
    end else if (!aclk_rst_n && regs_busy) begin
      discard <= 1'b1;
    end
  end

  // held result
  assign taken = phase && response_taken;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      response_valid <= 1'b0;
    end else if (!aclk_rst_n) begin
      response_valid <= 1'b0;
    end else if (reply && !discard) begin
      response_valid <= 1'b1;
    end else if (taken) begin
      response_valid <= 1'b0;
    end
  end

  assign response_error = reply_error;
  assign response_rdata = reply_rdata;

  assign clk_busy = regs_busy || response_valid || discard;

endmodule

// ---------------------------------------------------------------------------
// pipe_stage.sv : valid/ready register slice, full throughput
// ---------------------------------------------------------------------------
module pipe_stage #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             load;

  // ready comes straight from a flop, so no combinational path runs upstream
  assign in_ready = !skid_valid;
  assign accept   = in_valid && in_ready;
  assign load     = out_ready || !out_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      out_valid  <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (accept && !load) begin
      skid_data <= in_data;
    end
  end

endmodule

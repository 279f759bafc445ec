// ---------------------------------------------------------------------------
// top_slice.sv : valid/ready slice with ready held in a flop
// ---------------------------------------------------------------------------
module top_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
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
  logic             skid_next;

  assign accept    = in_valid && in_ready;
  assign load      = out_ready || !out_valid;
  assign skid_next = !load && (skid_valid || accept);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= enable && !skid_next;
      skid_valid <= skid_next;
      if (load) begin
        out_valid <= skid_valid || accept;
      end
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

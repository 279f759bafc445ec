// ---------------------------------------------------------------------------
// top_est_fanout.sv : shared estimate slice feeding the four lanes
// ---------------------------------------------------------------------------
module top_est_fanout (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_lane,
  input  logic         in_abort,
  input  logic [135:0] in_data,

  output logic [3:0]   lane_valid,
  input  logic [3:0]   lane_ready,
  output logic [3:0]   lane_abort,
  output logic [135:0] lane_data
);

  logic         skid_valid;
  logic [1:0]   skid_lane;
  logic         skid_abort;
  logic [135:0] skid_data;

  logic         accept;
  logic         load;
  logic         skid_next;
  logic         source_valid;
  logic [1:0]   source_lane;
  logic         source_abort;

  // An abort is shown for exactly one cycle and needs no ready, so the
  // register reloads whenever it holds no beat.
  assign accept    = in_valid && in_ready;
  assign load      = !(|lane_valid) || |(lane_valid & lane_ready);
  assign skid_next = !load && (skid_valid || accept);

  assign source_valid = skid_valid || accept;
  assign source_lane  = skid_valid ? skid_lane : in_lane;
  assign source_abort = skid_valid ? skid_abort : in_abort;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      skid_valid <= 1'b0;
      lane_valid <= 4'd0;
      lane_abort <= 4'd0;
    end else begin
      in_ready   <= !skid_next;
      skid_valid <= skid_next;
      if (load) begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_valid[lane] <= source_valid && !source_abort && source_lane == 2'(lane);
          lane_abort[lane] <= source_valid && source_abort && source_lane == 2'(lane);
        end
      end
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (load) begin
      lane_data <= skid_valid ? skid_data : in_data;
    end
    if (accept && !load) begin
      skid_lane  <= in_lane;
      skid_abort <= in_abort;
      skid_data  <= in_data;
    end
  end

endmodule

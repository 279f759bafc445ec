// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, assertion and release
// ---------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_ni,
  input  logic test_mode,
  output logic rst_no
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Two plain stages follow, so that the logic also sees the assertion on a
  // clock edge and never a raw asynchronous edge through its D inputs.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // scan capture drives the reset from the pin
  assign rst_no = test_mode ? rst_ni : stage4;

endmodule

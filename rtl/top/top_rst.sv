// ---------------------------------------------------------------------------
// top_rst.sv : reset synchronizers and partition reset pipeline
// ---------------------------------------------------------------------------
module top_rst (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic test_mode,
  output logic clk_rst_n,
  output logic aclk_rst_n,
  output logic partition_rst_n,
  output logic clk_reset_active
);

  logic [1:0] partition_rst_pipe;
  logic       partition_settling;

  // synchronizers
  reset_sync u_clk_sync (
    .clk       (clk),
    .rst_ni    (rst_n),
    .test_mode (test_mode),
    .rst_no    (clk_rst_n)
  );

  reset_sync u_aclk_sync (
    .clk       (aclk),
    .rst_ni    (aresetn),
    .test_mode (test_mode),
    .rst_no    (aclk_rst_n)
  );

  // partition reset pipeline
  always_ff @(posedge clk) begin
    partition_rst_pipe[0] <= clk_rst_n;
    partition_rst_pipe[1] <= partition_rst_pipe[0];
  end

  assign partition_rst_n = partition_rst_pipe[1];

  // The flag stays set one cycle past the last pipeline stage because every
  // partition registers its reset once more before use.
  always_ff @(posedge clk) begin
    partition_settling <= !(clk_rst_n && partition_rst_pipe[0] && partition_rst_pipe[1]);
  end

  assign clk_reset_active = !clk_rst_n || partition_settling;

endmodule

// ---------------------------------------------------------------------------
// scan_flush_tb.sv : scan shift through a gate netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1000
);

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       state [CHAINS];
  int                seed = 1;
  int                trace;
  string             trace_name;

  // Device under test
`ifdef TOP_LEVEL
  // aclk is driven with clk, as the tester does in shift
  `LEVEL dut (
    .clk       (clk),
    .aclk      (clk),
    .rst_n     (1'b1),
    .aresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `LEVEL dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // Shift at 100 MHz
  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "no +trace= file");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_name);
    end

    // Every chain gets its own pseudo-random sequence
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (seed * 64 + chain + 1);
    end

    // One line a cycle: the bits shifted in at this edge and the outputs
    // seen just before it, most significant chain first
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][7];
      end
      #4;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    $fclose(trace);
    $finish;
  end

endmodule

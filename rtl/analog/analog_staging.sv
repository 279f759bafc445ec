// ---------------------------------------------------------------------------
// analog_staging.sv : clock-gated staging register for one entry
// ---------------------------------------------------------------------------
module analog_staging #(
  parameter int WORDS = 12,
  parameter int INDEX = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                write,
  input  logic [INDEX-1:0]    word,
  input  logic [31:0]         wdata,
  output logic [32*WORDS-1:0] data
);

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        gated_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write && word == INDEX'(w)),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= wdata;
    end

    assign data[32*w +: 32] = value;
  end

endmodule

// ---------------------------------------------------------------------------
// lane_regfile.sv : working register file, 36 complex entries
// ---------------------------------------------------------------------------
module lane_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [35:0] read_a_select,
  output logic [31:0] read_a_data,
  input  logic [35:0] read_b_select,
  output logic [31:0] read_b_data,
  input  logic        write_valid,
  input  logic [5:0]  write_addr,
  input  logic [31:0] write_data
);

  localparam int Entries = 36;

  logic [31:0] entry [Entries];

  // one clock gate an entry, so the entries need no hold multiplexer
  for (genvar e = 0; e < Entries; e++) begin : g_entry
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    assign enable = write_valid && write_addr == 6'(e);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  // read ports, one-hot selects
  always_comb begin
    read_a_data = 32'd0;
    read_b_data = 32'd0;
    for (int e = 0; e < Entries; e++) begin
      read_a_data = read_a_data | (entry[e] & {32{read_a_select[e]}});
      read_b_data = read_b_data | (entry[e] & {32{read_b_select[e]}});
    end
  end

endmodule

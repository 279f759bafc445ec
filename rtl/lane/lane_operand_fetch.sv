// ---------------------------------------------------------------------------
// lane_operand_fetch.sv : estimate reads into the operand registers
// ---------------------------------------------------------------------------
module lane_operand_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // requests, carried by issued steps
  input  logic         issue,
  input  logic         first_valid,
  input  logic [4:0]   first_addr,
  input  logic [2:0]   first_dest,
  input  logic         second_valid,
  input  logic [4:0]   second_addr,
  input  logic [2:0]   second_dest,
  input  logic         last_read,
  input  logic [2:0]   slot,

  // compute bank
  output logic         read_valid,
  output logic [7:0]   read_addr,
  output logic         read_last,
  input  logic [127:0] read_data,

  // operand reads
  input  logic [31:0]  a_select,
  output logic [31:0]  a_data,
  input  logic [31:0]  b_select,
  output logic [31:0]  b_data,

  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  logic       request_valid;
  logic [4:0] request_addr;
  logic [2:0] request_dest;
  logic       request_last;
  logic       held_valid;
  logic [4:0] held_addr;
  logic [2:0] held_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_last  <= 1'b0;
      held_valid    <= 1'b0;
    end else begin
      request_valid <= issue && first_valid;
      request_last  <= issue && first_valid && last_read;
      if (issue && second_valid) begin
        held_valid <= 1'b1;
      end else if (!request_valid) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_addr <= first_addr;
      request_dest <= first_dest;
    end
    if (issue && second_valid) begin
      held_addr <= second_addr;
      held_dest <= second_dest;
    end
  end

  // The second request of a step follows one cycle after the first. Steps
  // with two requests are at least four cycles apart.
  logic [2:0] read_dest;

  always_comb begin
    if (request_valid) begin
      read_valid = 1'b1;
      read_addr  = {slot, request_addr};
      read_dest  = request_dest;
    end else begin
      read_valid = held_valid;
      read_addr  = {slot, held_addr};
      read_dest  = held_dest;
    end
  end

  assign read_last = request_last;

  // ---------------------------------------------------------------------------
  // Destination, delayed to match the bank read
  // ---------------------------------------------------------------------------

  logic [2:0] pending_valid;
  logic [2:0] pending_dest [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 3'b000;
    end else begin
      pending_valid <= {pending_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    pending_dest[0] <= read_dest;
    pending_dest[1] <= pending_dest[0];
    pending_dest[2] <= pending_dest[1];
  end

  // ---------------------------------------------------------------------------
  // Operand registers, eight words of four samples
  // ---------------------------------------------------------------------------

  logic [127:0] word [8];

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic         enable;
    logic         gated_clk;
    logic [127:0] value;

    assign enable = pending_valid[2] && pending_dest[2] == 3'(w);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= read_data;
    end

    assign word[w] = value;
  end

  // sample reads, one-hot selects of word and sample
  always_comb begin
    a_data = 32'd0;
    b_data = 32'd0;
    for (int n = 0; n < 32; n++) begin
      a_data = a_data | (word[n / 4][32*(n % 4) +: 32] & {32{a_select[n]}});
      b_data = b_data | (word[n / 4][32*(n % 4) +: 32] & {32{b_select[n]}});
    end
  end

  assign busy = request_valid || held_valid || pending_valid != 3'b000;

endmodule

// ---------------------------------------------------------------------------
// top_outstanding.sv : subband tags outstanding in one lane
// ---------------------------------------------------------------------------
module top_outstanding (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [7:0]  push_tag,
  input  logic        pop,
  input  logic        drop,
  input  logic [7:0]  probe_tag,
  output logic [15:0] match,
  output logic [15:0] entry_valid,
  output logic [4:0]  count
);

  logic [7:0] tags [16];
  logic [3:0] head;
  logic [3:0] tail;
  logic [3:0] last;

  // Entries leave at the head when a precoder completes, and at the tail
  // when the subband just given to the lane is aborted.
  assign last = tail - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 16'd0;
      head        <= 4'd0;
      tail        <= 4'd0;
      count       <= 5'd0;
    end else begin
      if (push) begin
        entry_valid[tail] <= 1'b1;
        tail              <= tail + 4'd1;
      end
      if (drop) begin
        entry_valid[last] <= 1'b0;
        tail              <= last;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop) - 5'(drop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tags[tail] <= push_tag;
    end
  end

  // tag match
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      match[entry] = entry_valid[entry] && tags[entry] == probe_tag;
    end
  end

endmodule

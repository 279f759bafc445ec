// ---------------------------------------------------------------------------
// lane_output.sv : precoder buffer and output port
// ---------------------------------------------------------------------------
module lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // rounded precoder entries in output order
  input  logic         result_valid,
  input  logic [31:0]  result_data,
  input  logic [7:0]   result_tag,

  // one credit a precoder entry
  input  logic         claim,
  output logic         credit_empty,

  // port
  output logic         pc_valid,
  input  logic         pc_ready,
  output logic [135:0] pc_data,

  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Buffer, two beats
  // ---------------------------------------------------------------------------

  logic [31:0] sample_data [2][4];
  logic [7:0]  beat_tag [2];
  logic        write_entry;
  logic [1:0]  write_sample;
  logic        read_entry;
  logic [1:0]  complete;
  logic        push;
  logic        pop;

  assign push = result_valid && write_sample == 2'd3;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar s = 0; s < 4; s++) begin : g_sample
      logic        enable;
      logic        gated_clk;
      logic [31:0] value;

      assign enable = result_valid && write_entry == 1'(e) && write_sample == 2'(s);

      clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= result_data;
      end

      assign sample_data[e][s] = value;
    end

    always_ff @(posedge clk) begin
      if (result_valid && write_entry == 1'(e) && write_sample == 2'd0) begin
        beat_tag[e] <= result_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry  <= 1'b0;
      write_sample <= 2'd0;
      read_entry   <= 1'b0;
      complete     <= 2'd0;
    end else begin
      if (result_valid) begin
        write_sample <= write_sample + 2'd1;
      end
      if (push) begin
        write_entry <= !write_entry;
      end
      if (pop) begin
        read_entry <= !read_entry;
      end
      complete <= complete + {1'b0, push} - {1'b0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  // The port registers ready, so the outcome of a shown beat is known only in
  // the following cycle. Each beat is therefore shown for one cycle, then
  // held back for one cycle, then shown again or replaced.
  logic ready_q;
  logic shown_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      ready_q <= pc_ready;
      shown_q <= pc_valid;
    end
  end

  assign pop = shown_q && ready_q;

  logic next_entry;
  logic show_next;

  assign next_entry = pop ? !read_entry : read_entry;
  assign show_next  = !pc_valid && (complete - {1'b0, pop}) != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
    end else begin
      pc_valid <= show_next;
    end
  end

  always_ff @(posedge clk) begin
    if (show_next) begin
      pc_data <= {beat_tag[next_entry], sample_data[next_entry][3], sample_data[next_entry][2],
                  sample_data[next_entry][1], sample_data[next_entry][0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [3:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'd8;
    end else begin
      credit <= credit - {3'd0, claim} + (pop ? 4'd4 : 4'd0);
    end
  end

  assign credit_empty = credit == 4'd0;

  assign busy = complete != 2'd0 || write_sample != 2'd0 || pc_valid || shown_q;

endmodule

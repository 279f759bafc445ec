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

  localparam int BEATS = 32;

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  logic [1:0]  write_sample;
  logic [4:0]  write_beat;
  logic [95:0] partial;
  logic        beat_done;

  assign beat_done = result_valid && write_sample == 2'd3;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      partial <= {result_data, partial[95:32]};
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer, one whole precoder
  // ---------------------------------------------------------------------------

  logic [127:0] beat_store [BEATS];

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic         gated_clk;
    logic [127:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (beat_done && write_beat == 5'(b)),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {result_data, partial};
    end

    assign beat_store[b] = value;
  end

  // A precoder is sent only once it is complete, so the tag of the next one
  // can arrive while the current one drains.
  logic [7:0] tag_store [2];
  logic       write_parity;
  logic       read_parity;
  logic       precoder_done;

  assign precoder_done = beat_done && write_beat == 5'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (result_valid && write_sample == 2'd0 && write_beat == 5'd0) begin
      tag_store[write_parity] <= result_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------

  logic [4:0] read_beat;
  logic [1:0] complete;
  logic       sending;
  logic       send_valid;
  logic       send_ready;
  logic       send;
  logic       last_sent;

  assign send_valid = sending;
  assign send       = send_valid && send_ready;
  assign last_sent  = send && read_beat == 5'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sample <= 2'd0;
      write_beat   <= 5'd0;
      write_parity <= 1'b0;
      read_beat    <= 5'd0;
      read_parity  <= 1'b0;
      complete     <= 2'd0;
      sending      <= 1'b0;
    end else begin
      if (result_valid) begin
        write_sample <= write_sample + 2'd1;
      end
      if (beat_done) begin
        write_beat <= write_beat + 5'd1;
      end
      if (precoder_done) begin
        write_parity <= !write_parity;
      end
      if (send) begin
        read_beat <= read_beat + 5'd1;
      end
      if (last_sent) begin
        read_parity <= !read_parity;
      end
      complete <= complete + {1'b0, precoder_done} - {1'b0, last_sent};
      if (last_sent) begin
        sending <= 1'b0;
      end else if (!sending && complete != 2'd0) begin
        sending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  // pc_ready acts on the port register in its own cycle, so a precoder leaves
  // at one beat a cycle; the slice keeps it away from the buffer's read mux.
  pipe_stage #(
    .WIDTH (136)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (send_valid),
    .in_ready  (send_ready),
    .in_data   ({tag_store[read_parity], beat_store[read_beat]}),
    .out_valid (pc_valid),
    .out_ready (pc_ready),
    .out_data  (pc_data)
  );

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [7:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 8'd128;
    end else begin
      credit <= credit - {7'd0, claim} + (send ? 8'd4 : 8'd0);
    end
  end

  assign credit_empty = credit == 8'd0;

  assign busy = complete != 2'd0 || write_sample != 2'd0 || write_beat != 5'd0 || pc_valid;

endmodule

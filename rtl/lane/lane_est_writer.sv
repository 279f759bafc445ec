// ---------------------------------------------------------------------------
// lane_est_writer.sv : estimate port and subband writer
// ---------------------------------------------------------------------------
module lane_est_writer (
  input  logic         clk,
  input  logic         rst_n,

  // port
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [127:0] est_data,
  input  logic [7:0]   est_tag,
  input  logic         est_abort,

  // bank writes
  output logic         write_valid,
  output logic [4:0]   write_beat,
  output logic [127:0] write_data,
  output logic         write_complete,
  output logic [7:0]   write_tag,
  output logic         writer_idle,
  output logic         writer_quiet,
  output logic [4:0]   writer_count,
  input  logic         writer_hold,
  input  logic [3:0]   fill_free_next,

  output logic [15:0]  drops,
  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic         valid_q;
  logic         abort_q;
  logic [127:0] data_q;
  logic [7:0]   tag_q;
  logic         ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      valid_q <= est_valid;
      abort_q <= est_abort;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= est_data;
    tag_q  <= est_tag;
  end

  // A beat was taken at the port in the previous cycle when both were high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= est_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Subband position
  // ---------------------------------------------------------------------------

  logic       beat;
  logic [5:0] count;
  logic [5:0] count_next;
  logic       dropping;

  assign beat     = valid_q && ready_q;
  assign dropping = abort_q && count != 6'd0;

  // an abort discards the partial subband before a beat arriving with it
  always_comb begin
    count_next = abort_q ? 6'd0 : count;
    if (beat) begin
      count_next = (count_next == 6'd31) ? 6'd0 : count_next + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 6'd0;
      drops <= 16'd0;
    end else begin
      count <= count_next;
      drops <= drops + {15'd0, dropping};
    end
  end

  assign write_valid    = beat;
  assign write_beat     = abort_q ? 5'd0 : count[4:0];
  assign write_data     = data_q;
  assign write_complete = beat && !abort_q && count == 6'd31;
  assign write_tag      = tag_q;
  assign writer_idle    = count == 6'd0;
  assign writer_count   = count[4:0];

  // no beat taken now, and none in flight
  assign writer_quiet = !est_ready && !ready_q;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Space counts beats in the fill bank after this cycle. It must hold the
  // beat that may be taken at the port now and one more in the next cycle,
  // because the port sees ready one cycle after it is decided.
  logic [8:0] space_next;

  assign space_next = {fill_free_next, 5'd0} - {3'd0, count_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_ready <= 1'b0;
    end else begin
      est_ready <= !writer_hold && space_next > {8'd0, est_ready};
    end
  end

  assign busy = count != 6'd0;

endmodule

// ---------------------------------------------------------------------------
// inversion_lane.sv : behavioural lane stand-in for the top bench
// ---------------------------------------------------------------------------
module inversion_lane #(
  parameter int CMACS_PER_LANE = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [127:0] est_data,
  input  logic [7:0]   est_tag,
  input  logic         est_abort,
  output logic         pc_valid,
  input  logic         pc_ready,
  output logic [135:0] pc_data,
  input  logic [31:0]  cfg_lambda,
  output logic [15:0]  sts_drops,
  output logic         sts_busy
);

  logic         rst_q;
  logic [127:0] store [0:511];
  logic [7:0]   store_tag [0:15];
  integer       fill_slot;
  integer       fill_count;
  integer       send_slot;
  integer       send_beat;
  integer       stored;
  integer       timer;
  integer       compute_cycles;
  integer       stall_every;
  integer       subbands_received;
  integer       errors;
  logic [31:0]  lambda_latched;
  logic [15:0]  ready_pattern;

  initial begin
    compute_cycles    = 40;
    stall_every       = 0;
    subbands_received = 0;
    errors            = 0;
  end

  assign scan_out = 4'd0;
  assign sts_busy = stored != 0 || fill_count != 0 || pc_valid;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // estimate writer
  always @(posedge clk) begin
    if (!rst_q) begin
      est_ready     <= 1'b0;
      fill_slot     <= 0;
      fill_count    <= 0;
      stored        <= 0;
      sts_drops     <= 16'd0;
      ready_pattern <= 16'h1;
    end else begin
      ready_pattern <= {ready_pattern[14:0], ready_pattern[15]};
      if (est_abort) begin
        if (fill_count == 0) begin
          errors <= errors + 1;
          $display("%m: abort with no partial subband at %0t", $time);
        end
        fill_count <= 0;
        sts_drops  <= sts_drops + 16'd1;
      end else if (est_valid && est_ready) begin
        if (fill_count != 0 && est_tag != store_tag[fill_slot]) begin
          errors <= errors + 1;
          $display("%m: tag changed inside a subband without abort at %0t", $time);
        end
        store[fill_slot*32 + fill_count] <= est_data;
        store_tag[fill_slot]             <= est_tag;
        if (fill_count == 31) begin
          fill_count        <= 0;
          fill_slot         <= (fill_slot + 1) % 16;
          subbands_received <= subbands_received + 1;
        end else begin
          fill_count <= fill_count + 1;
        end
      end
      if (est_valid && est_ready && !est_abort && fill_count == 31) begin
        stored <= stored + 1 - ((pc_valid && pc_ready && send_beat == 31) ? 1 : 0);
      end else if (pc_valid && pc_ready && send_beat == 31) begin
        stored <= stored - 1;
      end
      est_ready <= (stored + (fill_count != 0 ? 1 : 0) < 15) && !(stall_every != 0 && ready_pattern[0]);
    end
  end

  // precoder sender
  always @(posedge clk) begin
    if (!rst_q) begin
      pc_valid  <= 1'b0;
      send_slot <= 0;
      send_beat <= 0;
      timer     <= 0;
    end else begin
      if (pc_valid && pc_ready) begin
        if (send_beat == 31) begin
          pc_valid  <= 1'b0;
          send_beat <= 0;
          send_slot <= (send_slot + 1) % 16;
          timer     <= 0;
        end else begin
          send_beat <= send_beat + 1;
          pc_data   <= {store_tag[send_slot], store[send_slot*32 + send_beat + 1]};
        end
      end else if (!pc_valid && stored != 0) begin
        if (timer == 0) begin
          lambda_latched <= cfg_lambda;
        end
        if (timer >= compute_cycles) begin
          pc_valid <= 1'b1;
          pc_data  <= {store_tag[send_slot], store[send_slot*32]};
        end else begin
          timer <= timer + 1;
        end
      end
    end
  end

endmodule

// ---------------------------------------------------------------------------
// lane_banks.sv : ping-pong estimate banks and swap rule
// ---------------------------------------------------------------------------
module lane_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // estimate writer
  input  logic         write_valid,
  input  logic [4:0]   write_beat,
  input  logic [127:0] write_data,
  input  logic         write_complete,
  input  logic [7:0]   write_tag,
  input  logic         writer_idle,
  input  logic         writer_quiet,
  input  logic [4:0]   writer_count,
  output logic         writer_hold,
  output logic [3:0]   fill_free_next,

  // subbands for the sequencer
  output logic         available,
  output logic [2:0]   start_slot,
  output logic [7:0]   start_tag,
  input  logic         start,

  // operand reads
  input  logic         read_valid,
  input  logic [7:0]   read_addr,
  input  logic         read_last,
  output logic [127:0] read_data,

  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Bank state
  // ---------------------------------------------------------------------------

  logic       fill_bank;
  logic [3:0] filled;
  logic [3:0] compute_count;
  logic [3:0] compute_started;
  logic [3:0] compute_done;
  logic       swap_due;
  logic       swap;
  logic       copy_start;

  logic       copy_active;
  logic       copy_reading;
  logic [2:0] copy_slot;
  logic [4:0] copy_last;
  logic [4:0] copy_read_beat;
  logic [4:0] copy_write_beat;
  logic [2:0] copy_pipe;
  logic       copy_write;

  // A subband still open in the fill bank is copied to slot 0 of the new
  // fill bank at the swap, so it never holds back the complete subbands
  // beside it. The writer is held from the swap request until the copy's
  // last write, and it must have no beat in flight when the swap is made.
  assign swap_due    = compute_done == compute_count && filled != 4'd0 && !copy_active;
  assign swap        = swap_due && (writer_idle || writer_quiet);
  assign copy_start  = swap && !writer_idle;
  assign writer_hold = (swap_due && !writer_idle) || copy_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank       <= 1'b0;
      filled          <= 4'd0;
      compute_count   <= 4'd0;
      compute_started <= 4'd0;
      compute_done    <= 4'd0;
    end else if (swap) begin
      fill_bank       <= !fill_bank;
      filled          <= 4'd0;
      compute_count   <= filled;
      compute_started <= 4'd0;
      compute_done    <= 4'd0;
    end else begin
      filled          <= filled + {3'd0, write_complete};
      compute_started <= compute_started + {3'd0, start};
      compute_done    <= compute_done + {3'd0, read_last};
    end
  end

  assign fill_free_next = swap ? 4'd8 : 4'd8 - filled - {3'd0, write_complete};

  assign available  = compute_started < compute_count && !copy_reading;
  assign start_slot = compute_started[2:0];
  assign busy       = filled != 4'd0 || compute_done != compute_count || copy_active;

  // ---------------------------------------------------------------------------
  // Open subband copy
  // ---------------------------------------------------------------------------

  // Beat i is read from the compute bank in one cycle and written to the
  // fill bank three cycles later, when the read capture holds it.
  assign copy_write = copy_pipe[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active  <= 1'b0;
      copy_reading <= 1'b0;
      copy_pipe    <= 3'd0;
    end else begin
      copy_pipe <= {copy_pipe[1:0], copy_reading};
      if (copy_start) begin
        copy_active  <= 1'b1;
        copy_reading <= 1'b1;
      end else begin
        if (copy_reading && copy_read_beat == copy_last) begin
          copy_reading <= 1'b0;
        end
        if (copy_write && copy_write_beat == copy_last) begin
          copy_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_slot       <= filled[2:0];
      copy_last       <= writer_count - 5'd1;
      copy_read_beat  <= 5'd0;
      copy_write_beat <= 5'd0;
    end else begin
      if (copy_reading) begin
        copy_read_beat <= copy_read_beat + 5'd1;
      end
      if (copy_write) begin
        copy_write_beat <= copy_write_beat + 5'd1;
      end
    end
  end

  // tags of complete subbands
  logic [7:0] tags [2][8];

  always_ff @(posedge clk) begin
    if (write_complete) begin
      tags[fill_bank][filled[2:0]] <= write_tag;
    end
  end

  assign start_tag = tags[!fill_bank][compute_started[2:0]];

  // ---------------------------------------------------------------------------
  // Macro inputs, all from registers
  // ---------------------------------------------------------------------------

  logic       write_bank;
  logic [2:0] write_slot;
  logic       bank_write;
  logic [4:0] bank_write_beat;
  logic       bank_read;

  assign write_bank      = swap ? !fill_bank : fill_bank;
  assign write_slot      = swap ? 3'd0 : filled[2:0];
  assign bank_write      = write_valid || copy_write;
  assign bank_write_beat = copy_write ? copy_write_beat : write_beat;
  assign bank_read       = read_valid || copy_reading;

  logic [1:0] ce;
  logic [1:0] we;
  logic [7:0] addr [2];
  logic [1:0] capture_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce             <= 2'b00;
      we             <= 2'b00;
      capture_enable <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_write && write_bank == 1'(b)) begin
          ce[b] <= 1'b1;
          we[b] <= 1'b1;
        end else if (bank_read && fill_bank != 1'(b)) begin
          ce[b] <= 1'b1;
          we[b] <= 1'b0;
        end else begin
          ce[b] <= 1'b0;
          we[b] <= 1'b0;
        end
      end
      capture_enable <= ce & ~we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_write && write_bank == 1'(b)) begin
        addr[b] <= {write_slot, bank_write_beat};
      end else if (read_valid) begin
        addr[b] <= read_addr;
      end else if (copy_reading) begin
        addr[b] <= {copy_slot, copy_read_beat};
      end
    end
  end

  logic         wdata_clk;
  logic [127:0] wdata;

  clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (bank_write),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= copy_write ? read_data : write_data;
  end

  // ---------------------------------------------------------------------------
  // Macros and read capture
  // ---------------------------------------------------------------------------

  logic [127:0] capture [2];
  logic         capture_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [127:0] rdata;
    logic         capture_clk;
    logic [127:0] captured;

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce[b]),
      .we    (we[b]),
      .addr  (addr[b]),
      .wdata (wdata),
      .rdata (rdata)
    );

    clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (capture_enable[b]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= rdata;
    end

    assign capture[b] = captured;
  end

  always_ff @(posedge clk) begin
    if (capture_enable != 2'b00) begin
      capture_bank <= capture_enable[1];
    end
  end

  assign read_data = capture_bank ? capture[1] : capture[0];

endmodule

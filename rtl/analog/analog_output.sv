// ---------------------------------------------------------------------------
// analog_output.sv : element word backlog and port register
// ---------------------------------------------------------------------------
module analog_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue,
  output logic         space,
  input  logic         word_valid,
  input  logic [159:0] word,
  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [159:0] elem_data
);

  // Beats in flight cannot stall, so a beat issues only while the port
  // register and the backlog can hold every beat not yet sent. A beat is
  // sent five cycles after it issues, and the count learns of it from the
  // registered elem_ready a cycle later, so seven places keep the full rate.
  localparam int         SLOTS = 6;
  localparam logic [2:0] LIMIT = 3'(SLOTS + 1);

  logic         ready_q;
  logic         shown_q;
  logic         sent;
  logic [2:0]   outstanding;
  logic [2:0]   outstanding_next;
  logic         free;

  logic [159:0] backlog [SLOTS];
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   count;
  logic         backlog_empty;
  logic         load;
  logic         take;
  logic         push;
  logic         head_clock;
  logic [159:0] head_next;
  logic [2:0]   read_step;
  logic [2:0]   write_step;
  logic [2:0]   count_free;
  logic [2:0]   count_held;

  // Only free depends on elem_ready, and every register input below takes
  // it in its last gate or two, to keep the port path short.
  assign free          = !elem_valid || elem_ready;
  assign backlog_empty = count == 3'd0;

  // ready register
  always_ff @(posedge clk) begin
    ready_q <= elem_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_q <= 1'b0;
    end else begin
      shown_q <= elem_valid;
    end
  end

  // issue credit
  assign sent             = shown_q && ready_q;
  assign outstanding_next = outstanding + {2'b00, issue} - {2'b00, sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      space       <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      space       <= outstanding_next < LIMIT;
    end
  end

  // element word register
  assign load      = free && (!backlog_empty || word_valid);
  assign take      = free && !backlog_empty;
  assign head_next = backlog_empty ? word : backlog[read_pointer];

  // The word register loads through a clock gate, so elem_ready drives
  // one gate enable rather than the enables of 160 flops.
  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    elem_data <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_valid <= 1'b0;
    end else begin
      elem_valid <= !free || !backlog_empty || word_valid;
    end
  end

  // backlog
  assign push = word_valid && (!free || !backlog_empty);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic         slot_clock;
    logic [159:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 3'(i)),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= word;
    end

    assign backlog[i] = value;
  end

  assign read_step  = read_pointer == 3'(SLOTS - 1) ? 3'd0 : read_pointer + 3'd1;
  assign write_step = write_pointer == 3'(SLOTS - 1) ? 3'd0 : write_pointer + 3'd1;
  assign count_held = count + {2'b00, word_valid};
  assign count_free = backlog_empty ? 3'd0 : count - 3'd1 + {2'b00, word_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      count         <= 3'd0;
    end else begin
      read_pointer  <= take ? read_step : read_pointer;
      write_pointer <= push ? write_step : write_pointer;
      count         <= free ? count_free : count_held;
    end
  end

endmodule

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

  logic [159:0] backlog [SLOTS];
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   count;
  logic         backlog_empty;
  logic         have_word;
  logic         head_clock;
  logic [159:0] head_next;
  logic [2:0]   read_step;
  logic [2:0]   write_step;
  logic [2:0]   count_free;
  logic [2:0]   count_held;

  logic         load_ready;
  logic         load_stalled;
  logic         load;
  logic         valid_ready;
  logic         valid_stalled;
  logic         push_ready;
  logic         push_stalled;
  logic [2:0]   read_pointer_ready;
  logic [2:0]   read_pointer_stalled;
  logic [2:0]   write_pointer_ready;
  logic [2:0]   write_pointer_stalled;
  logic [2:0]   count_ready;
  logic [2:0]   count_stalled;

  // Every register input and gate enable that depends on elem_ready is
  // computed twice from registered state, once for elem_ready high and once
  // for low, and elem_ready only selects between the two. This keeps the
  // port path to one 2:1 select, because the input budget leaves no room
  // for more.
  assign backlog_empty = count == 3'd0;
  assign have_word     = !backlog_empty || word_valid;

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
  assign load_ready   = have_word;
  assign load_stalled = have_word && !elem_valid;
  assign load         = elem_ready ? load_ready : load_stalled;
  assign head_next    = backlog_empty ? word : backlog[read_pointer];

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

  // The synchronous reset is folded into both values ahead of the select,
  // so no reset gate follows elem_ready.
  assign valid_ready   = rst_n && have_word;
  assign valid_stalled = rst_n && (elem_valid || have_word);

  always_ff @(posedge clk) begin
    elem_valid <= elem_ready ? valid_ready : valid_stalled;
  end

  // backlog
  assign push_ready   = word_valid && !backlog_empty;
  assign push_stalled = word_valid && (elem_valid || !backlog_empty);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic         slot_ready;
    logic         slot_stalled;
    logic         slot_enable;
    logic         slot_clock;
    logic [159:0] value;

    assign slot_ready   = push_ready && write_pointer == 3'(i);
    assign slot_stalled = push_stalled && write_pointer == 3'(i);
    assign slot_enable  = elem_ready ? slot_ready : slot_stalled;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_enable),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= word;
    end

    assign backlog[i] = value;
  end

  // pointers and count
  assign read_step  = read_pointer == 3'(SLOTS - 1) ? 3'd0 : read_pointer + 3'd1;
  assign write_step = write_pointer == 3'(SLOTS - 1) ? 3'd0 : write_pointer + 3'd1;
  assign count_held = count + {2'b00, word_valid};
  assign count_free = backlog_empty ? 3'd0 : count - 3'd1 + {2'b00, word_valid};

  always_comb begin
    if (!rst_n) begin
      read_pointer_ready    = 3'd0;
      read_pointer_stalled  = 3'd0;
      write_pointer_ready   = 3'd0;
      write_pointer_stalled = 3'd0;
      count_ready           = 3'd0;
      count_stalled         = 3'd0;
    end else begin
      read_pointer_ready    = backlog_empty ? read_pointer : read_step;
      read_pointer_stalled  = backlog_empty || elem_valid ? read_pointer : read_step;
      write_pointer_ready   = push_ready ? write_step : write_pointer;
      write_pointer_stalled = push_stalled ? write_step : write_pointer;
      count_ready           = count_free;
      count_stalled         = elem_valid ? count_held : count_free;
    end
  end

  always_ff @(posedge clk) begin
    read_pointer  <= elem_ready ? read_pointer_ready : read_pointer_stalled;
    write_pointer <= elem_ready ? write_pointer_ready : write_pointer_stalled;
    count         <= elem_ready ? count_ready : count_stalled;
  end

endmodule

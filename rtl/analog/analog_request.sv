// ---------------------------------------------------------------------------
// analog_request.sv : beam request port and beat sequencer
// ---------------------------------------------------------------------------
module analog_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beam_valid,
  output logic        beam_ready,
  input  logic [21:0] beam_data,
  input  logic        issue,
  output logic        request_valid,
  output logic [7:0]  request_beam,
  output logic [5:0]  request_row,
  output logic [1:0]  request_beat,
  output logic [3:0]  request_gain,
  output logic [5:0]  request_offset
);

  logic        port_valid;
  logic [21:0] port_data;
  logic        ready_shown;
  logic        accepted;

  logic        held_valid;
  logic [21:0] held_data;
  logic        active_valid;
  logic [21:0] active_data;
  logic [1:0]  active_beat;

  logic [21:0] request_data;
  logic        take_held;
  logic        take_port;
  logic        finish;
  logic        push;

  logic        active_next;
  logic        held_next;
  logic [1:0]  occupancy;

  // port registers
  always_ff @(posedge clk) begin
    port_valid <= beam_valid;
    port_data  <= beam_data;
  end

  // The ready seen by the sender is the one shown in the cycle that
  // port_valid was sampled, so it is kept for one more cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_shown <= 1'b0;
    end else begin
      ready_shown <= beam_ready;
    end
  end

  assign accepted = port_valid && ready_shown;

  // current request
  assign take_held = !active_valid && held_valid;
  assign take_port = !active_valid && !held_valid && accepted;

  always_comb begin
    if (active_valid) begin
      request_data = active_data;
      request_beat = active_beat;
    end else if (held_valid) begin
      request_data = held_data;
      request_beat = 2'd0;
    end else begin
      request_data = port_data;
      request_beat = 2'd0;
    end
  end

  assign request_valid  = active_valid || held_valid || accepted;
  assign request_beam   = request_data[7:0];
  assign request_row    = {request_data[9:8], request_data[11:10], request_beat};
  assign request_gain   = request_data[15:12];
  assign request_offset = request_data[21:16];

  assign finish = issue && request_beat == 2'd3;
  assign push   = accepted && !take_port;

  // active request
  assign active_next = request_valid && !finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else begin
      active_valid <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      active_data <= request_data;
      active_beat <= request_beat + {1'b0, issue};
    end
  end

  // held request
  assign held_next = push || (held_valid && !take_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      held_data <= port_data;
    end
  end

  // Ready is shown one cycle ahead of the transfer that it allows, so a
  // request may still be arriving while the next ready is decided.
  assign occupancy = {1'b0, active_next} + {1'b0, held_next} + {1'b0, beam_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_ready <= 1'b0;
    end else begin
      beam_ready <= occupancy < 2'd2;
    end
  end

endmodule

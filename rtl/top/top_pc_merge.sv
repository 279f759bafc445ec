// ---------------------------------------------------------------------------
// top_pc_merge.sv : precoder merge and precoder output port
// ---------------------------------------------------------------------------
module top_pc_merge (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        lane_pc_valid,
  output logic [3:0]        lane_pc_ready,
  input  logic [3:0][135:0] lane_pc_data,

  output logic              pc_valid,
  input  logic              pc_ready,
  output logic [135:0]      pc_data,

  output logic [3:0]        precoder_done,
  output logic              precoder_sent
);

  logic              granted;
  logic [1:0]        grant_lane;
  logic [4:0]        beat;
  logic [1:0]        rotation;
  logic              found;
  logic [1:0]        candidate;
  logic [1:0]        next_lane;
  logic [3:0]        grant_next;

  logic              transfer;
  logic              merge_last;
  logic              port_room;
  logic              port_load;
  logic              room_next;
  logic [138:0]      port_data;

  logic              ready_last;
  logic              valid_last;
  logic [2:0]        side_last;
  logic              sent;

  // grant, round-robin over lanes with a precoder waiting
  always_comb begin
    next_lane = rotation;
    found     = 1'b0;
    for (int step = 0; step < 4; step++) begin
      candidate = rotation + 2'(step);
      if (!found && lane_pc_valid[candidate]) begin
        next_lane = candidate;
        found     = 1'b1;
      end
    end
  end

  assign transfer   = |(lane_pc_valid & lane_pc_ready);
  assign merge_last = beat == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted    <= 1'b0;
      grant_lane <= 2'd0;
      beat       <= 5'd0;
      rotation   <= 2'd0;
    end else if (!granted) begin
      if (found) begin
        granted    <= 1'b1;
        grant_lane <= next_lane;
        rotation   <= next_lane + 2'd1;
      end
    end else if (transfer) begin
      beat <= beat + 5'd1;
      if (merge_last) begin
        granted <= 1'b0;
      end
    end
  end

  // Each lane ready is a flop, so it is set from the next grant and from
  // the room that the port will have in the next cycle.
  assign port_load = pc_ready || !pc_valid;
  assign room_next = port_load || (port_room && !transfer);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (granted) begin
        grant_next[lane] = grant_lane == 2'(lane) && !(transfer && merge_last);
      end else begin
        grant_next[lane] = found && next_lane == 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pc_ready <= 4'd0;
    end else begin
      lane_pc_ready <= grant_next & {4{room_next}};
    end
  end

  // precoder port
  top_slice #(
    .WIDTH (139)
  ) u_pc_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (transfer),
    .in_ready  (port_room),
    .in_data   ({merge_last, grant_lane, lane_pc_data[grant_lane]}),
    .out_valid (pc_valid),
    .out_ready (pc_ready),
    .out_data  (port_data)
  );

  assign pc_data = port_data[135:0];

  // beats leaving at the pins
  always_ff @(posedge clk) begin
    ready_last <= pc_ready;
    side_last  <= port_data[138:136];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_last <= 1'b0;
    end else begin
      valid_last <= pc_valid;
    end
  end

  assign sent          = ready_last && valid_last;
  assign precoder_sent = sent && side_last[2];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      precoder_done[lane] = precoder_sent && side_last[1:0] == 2'(lane);
    end
  end

endmodule

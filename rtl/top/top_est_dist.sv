// ---------------------------------------------------------------------------
// top_est_dist.sv : estimate port and subband distribution to lanes
// ---------------------------------------------------------------------------
module top_est_dist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,

  input  logic              est_valid,
  output logic              est_ready,
  input  logic [127:0]      est_data,
  input  logic [7:0]        est_tag,

  output logic [3:0]        lane_est_valid,
  input  logic [3:0]        lane_est_ready,
  output logic [3:0][127:0] lane_est_data,
  output logic [3:0][7:0]   lane_est_tag,
  output logic [3:0]        lane_est_abort,
  input  logic [3:0]        precoder_done,
  output logic              subband_started
);

  logic              port_valid;
  logic              port_ready;
  logic [135:0]      port_data;

  logic [3:0][15:0]  match_now;
  logic [3:0][15:0]  entry_valid;
  logic [3:0][4:0]   count;

  logic              decide_valid;
  logic [127:0]      decide_data;
  logic [7:0]        decide_tag;
  logic [3:0][15:0]  decide_match;

  logic              is_open;
  logic [7:0]        open_tag;
  logic [1:0]        open_lane;
  logic [4:0]        beat_count;
  logic [1:0]        rotation;

  logic              same_tag;
  logic              continuing;
  logic              aborting;
  logic [3:0]        lane_match;
  logic              any_match;
  logic [3:0]        full;
  logic              open_blocked;
  logic [3:0]        best;
  logic              tie;
  logic              found;
  logic [1:0]        candidate;
  logic [1:0]        least_lane;
  logic [1:0]        matched_lane;
  logic [1:0]        chosen;
  logic [1:0]        dest;
  logic              advance;
  logic              opening;
  logic              abort_go;

  logic              push_valid;
  logic [1:0]        push_lane;
  logic [7:0]        push_tag;

  logic              spine_ready;
  logic [135:0]      spine_data;

  // estimate port
  top_slice #(
    .WIDTH (136)
  ) u_est_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .in_valid  (est_valid),
    .in_ready  (est_ready),
    .in_data   ({est_tag, est_data}),
    .out_valid (port_valid),
    .out_ready (port_ready),
    .out_data  (port_data)
  );

  // outstanding tags per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_outstanding
    top_outstanding u_outstanding (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (push_valid && push_lane == 2'(lane)),
      .push_tag    (push_tag),
      .pop         (precoder_done[lane]),
      .drop        (abort_go && open_lane == 2'(lane)),
      .probe_tag   (port_data[135:128]),
      .match       (match_now[lane]),
      .entry_valid (entry_valid[lane]),
      .count       (count[lane])
    );
  end

  // The tag match is registered with the beat, so the 64 comparisons and
  // the lane choice fall in different cycles.
  assign port_ready = !decide_valid || advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (port_ready) begin
      decide_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_ready && port_valid) begin
      decide_data  <= port_data[127:0];
      decide_tag   <= port_data[135:128];
      decide_match <= match_now;
    end
  end

  // subband state
  assign same_tag   = decide_tag == open_tag;
  assign continuing = is_open && same_tag;
  assign aborting   = is_open && !same_tag;

  // pending tag
  for (genvar lane = 0; lane < 4; lane++) begin : g_pending
    assign lane_match[lane] = |(decide_match[lane] & entry_valid[lane]);
    assign full[lane]       = count[lane][4];
  end

  always_comb begin
    matched_lane = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_match[lane]) begin
        matched_lane = 2'(lane);
      end
    end
  end

  assign any_match    = |lane_match;
  assign open_blocked = any_match ? |(lane_match & full) : &full;

  // most free slots, round-robin on ties
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      best[lane] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (count[other] < count[lane]) begin
          best[lane] = 1'b0;
        end
      end
    end
  end

  assign tie = (best & (best - 4'd1)) != 4'd0;

  always_comb begin
    least_lane = rotation;
    found      = 1'b0;
    for (int step = 0; step < 4; step++) begin
      candidate = rotation + 2'(step);
      if (!found && best[candidate]) begin
        least_lane = candidate;
        found      = 1'b1;
      end
    end
  end

  assign chosen = any_match ? matched_lane : least_lane;
  assign dest   = is_open ? open_lane : chosen;

  // The abort travels the spine in order with the beats, so it reaches its
  // lane after the last partial beat and before the next subband. It waits
  // one cycle after an open because a push and a drop in one cycle would
  // both move the tail of the same tag list.
  assign advance  = decide_valid && spine_ready && (continuing || (!is_open && !open_blocked));
  assign opening  = advance && !is_open;
  assign abort_go = decide_valid && aborting && spine_ready && !push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_open    <= 1'b0;
      open_tag   <= 8'd0;
      open_lane  <= 2'd0;
      beat_count <= 5'd0;
      rotation   <= 2'd0;
    end else begin
      if (opening) begin
        is_open    <= 1'b1;
        open_tag   <= decide_tag;
        open_lane  <= chosen;
        beat_count <= 5'd1;
        if (!any_match && tie) begin
          rotation <= least_lane + 2'd1;
        end
      end else if (advance) begin
        beat_count <= beat_count + 5'd1;
        if (beat_count == 5'd31) begin
          is_open <= 1'b0;
        end
      end else if (abort_go) begin
        is_open <= 1'b0;
      end
    end
  end

  // The push reaches the tag list one cycle late to keep the lane choice
  // off the list write enables. Opens are at least two cycles apart, so
  // every choice sees all earlier pushes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid      <= 1'b0;
      subband_started <= 1'b0;
    end else begin
      push_valid      <= opening;
      subband_started <= opening;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      push_lane <= chosen;
      push_tag  <= decide_tag;
    end
  end

  // shared spine slice
  top_est_fanout u_spine (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (advance || abort_go),
    .in_ready   (spine_ready),
    .in_lane    (abort_go ? open_lane : dest),
    .in_abort   (abort_go),
    .in_data    ({decide_tag, decide_data}),
    .lane_valid (lane_est_valid),
    .lane_ready (lane_est_ready),
    .lane_abort (lane_est_abort),
    .lane_data  (spine_data)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_bus
    assign lane_est_tag[lane]  = spine_data[135:128];
    assign lane_est_data[lane] = spine_data[127:0];
  end

endmodule

// ---------------------------------------------------------------------------
// analog_weights.sv : behavioural analog partition stand-in
// ---------------------------------------------------------------------------
module analog_weights (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic [31:0]  beam_data,
  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [159:0] elem_data,
  input  logic         mem_req,
  input  logic         mem_we,
  input  logic [12:0]  mem_addr,
  input  logic [31:0]  mem_wdata,
  output logic [31:0]  mem_rdata,
  output logic         mem_rvalid
);

  localparam int LATENCY = 5;

  logic        rst_q;
  longint      now;
  logic [31:0] request_data [0:7];
  longint      request_time [0:7];
  integer      head;
  integer      tail;
  integer      queued;
  integer      beat;
  integer      next;

  logic [31:0] codebook [0:4095];
  logic [31:0] calibration [0:511];
  logic [31:0] codebook_stage [0:11];
  logic [31:0] calibration_stage [0:7];
  integer      read_latency;
  logic        read_pending;
  longint      read_due;
  logic [31:0] read_word;
  longint      last_access;
  logic        last_was_write;
  integer      errors;
  integer      reads;
  integer      writes;

  initial begin
    read_latency = 3;
    errors       = 0;
    reads        = 0;
    writes       = 0;
    for (int index = 0; index < 4096; index++) begin
      codebook[index] = 32'd0;
    end
    for (int index = 0; index < 512; index++) begin
      calibration[index] = 32'd0;
    end
  end

  assign scan_out = 4'd0;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // beam requests to element words
  always @(posedge clk) begin
    if (!rst_q) begin
      now        <= 0;
      head       <= 0;
      tail       <= 0;
      queued     <= 0;
      beat       <= 0;
      beam_ready <= 1'b0;
      elem_valid <= 1'b0;
    end else begin
      now <= now + 1;
      if (beam_valid && beam_ready) begin
        request_data[tail] <= beam_data;
        request_time[tail] <= now;
        tail               <= (tail + 1) % 8;
      end
      if (elem_valid && elem_ready && beat == 3) begin
        head <= (head + 1) % 8;
      end
      queued     <= queued + ((beam_valid && beam_ready) ? 1 : 0) - ((elem_valid && elem_ready && beat == 3) ? 1 : 0);
      beam_ready <= queued < 5 && !mem_req;
      if (!elem_valid || elem_ready) begin
        if (elem_valid && beat != 3) begin
          beat      <= beat + 1;
          elem_data <= {96'd0, 30'd0, 2'(beat + 1), request_data[head]};
        end else begin
          next = (elem_valid && beat == 3) ? (head + 1) % 8 : head;
          elem_valid <= 1'b0;
          beat       <= 0;
          if (queued - ((elem_valid && beat == 3) ? 1 : 0) > 0 && now >= request_time[next] + LATENCY) begin
            elem_valid <= 1'b1;
            elem_data  <= {96'd0, 32'd0, request_data[next]};
          end
        end
      end
    end
  end

  // memory port
  always @(posedge clk) begin
    if (!rst_q) begin
      read_pending   <= 1'b0;
      mem_rvalid     <= 1'b0;
      last_access    <= -10;
      last_was_write <= 1'b0;
    end else begin
      mem_rvalid <= 1'b0;
      if (read_pending && now >= read_due) begin
        mem_rvalid   <= 1'b1;
        mem_rdata    <= read_word;
        read_pending <= 1'b0;
      end
      if (mem_req) begin
        if (read_pending) begin
          errors <= errors + 1;
          $display("%m: access while a read is pending at %0t", $time);
        end
        if (last_was_write && now < last_access + 3) begin
          errors <= errors + 1;
          $display("%m: access too soon after a write at %0t", $time);
        end
        if (!mem_addr[12] && mem_addr[3:0] >= 4'd12) begin
          errors <= errors + 1;
          $display("%m: codebook word %0d at %0t", mem_addr[3:0], $time);
        end
        if (mem_addr[12] && mem_addr[11:9] != 3'd0) begin
          errors <= errors + 1;
          $display("%m: calibration address %h at %0t", mem_addr, $time);
        end
        last_access    <= now;
        last_was_write <= mem_we;
        if (mem_we) begin
          writes <= writes + 1;
          if (!mem_addr[12]) begin
            codebook_stage[mem_addr[3:0]] <= mem_wdata;
            if (mem_addr[3:0] == 4'd11) begin
              for (int word = 0; word < 11; word++) begin
                codebook[mem_addr[11:4]*12 + word] <= codebook_stage[word];
              end
              codebook[mem_addr[11:4]*12 + 11] <= mem_wdata;
            end
          end else begin
            calibration_stage[mem_addr[2:0]] <= mem_wdata;
            if (mem_addr[2:0] == 3'd7) begin
              for (int word = 0; word < 7; word++) begin
                calibration[mem_addr[8:3]*8 + word] <= calibration_stage[word];
              end
              calibration[mem_addr[8:3]*8 + 7] <= mem_wdata;
            end
          end
        end else begin
          reads        <= reads + 1;
          read_pending <= 1'b1;
          read_due     <= now + read_latency - 1;
          read_word    <= mem_addr[12] ? calibration[mem_addr[8:3]*8 + mem_addr[2:0]] : codebook[mem_addr[11:4]*12 + mem_addr[3:0]];
        end
      end
    end
  end

endmodule

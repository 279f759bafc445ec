// ---------------------------------------------------------------------------
// analog_memory.sv : codebook and calibration macros, memory port
// ---------------------------------------------------------------------------
module analog_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mem_req,
  input  logic         mem_we,
  input  logic [12:0]  mem_addr,
  input  logic [31:0]  mem_wdata,
  output logic [31:0]  mem_rdata,
  output logic         mem_rvalid,
  output logic         macro_busy,
  input  logic         beam_read,
  input  logic [7:0]   beam_entry,
  input  logic [5:0]   beam_row,
  input  logic [1:0]   beam_beat,
  input  logic [17:0]  beam_tag,
  output logic         capture_valid,
  output logic [17:0]  capture_tag,
  output logic [383:0] codebook_data,
  output logic [255:0] calibration_data
);

  logic         request_q;
  logic         write_q;
  logic [12:0]  address_q;
  logic [31:0]  wdata_q;

  logic         access;
  logic         codebook_write;
  logic         calibration_write;
  logic         codebook_commit;
  logic         calibration_commit;
  logic         codebook_read;
  logic         calibration_read;
  logic         beam_entry_read;
  logic [3:0]   read_source;

  logic [383:0] codebook_stage;
  logic [255:0] calibration_stage;

  logic [2:0]   codebook_enable;
  logic         codebook_write_enable;
  logic [7:0]   codebook_address;
  logic         calibration_enable;
  logic         calibration_write_enable;
  logic [5:0]   calibration_address;

  logic [383:0] codebook_rdata;
  logic [255:0] calibration_rdata;
  logic [2:0]   codebook_fresh;
  logic         calibration_fresh;
  logic         calibration_clock;

  logic         beam_valid_1;
  logic         beam_valid_2;
  logic [17:0]  beam_tag_1;
  logic [17:0]  beam_tag_2;
  logic         memory_read_1;
  logic         memory_read_2;
  logic         memory_read_3;
  logic [3:0]   memory_source_1;
  logic [3:0]   memory_source_2;
  logic [3:0]   memory_source_3;
  logic [2:0]   memory_word_1;
  logic [2:0]   memory_word_2;
  logic [2:0]   memory_word_3;

  logic         readback_valid;
  logic [3:0]   readback_source;
  logic [31:0]  readback_word [4];
  logic [31:0]  readback_merge;

  // port registers
  always_ff @(posedge clk) begin
    request_q <= mem_req;
    write_q   <= mem_we;
    address_q <= mem_addr;
    wdata_q   <= mem_wdata;
  end

  // access decode
  assign access             = request_q && rst_n;
  assign codebook_write     = access && write_q && !address_q[12];
  assign calibration_write  = access && write_q && address_q[12];
  assign codebook_commit    = codebook_write && address_q[3:0] == 4'd11;
  assign calibration_commit = calibration_write && address_q[2:0] == 3'd7;
  assign codebook_read      = access && !write_q && !address_q[12];
  assign calibration_read   = access && !write_q && address_q[12];
  assign macro_busy         = codebook_commit || calibration_commit || codebook_read || calibration_read;

  // Codebook words 12 to 15 select no macro and read back as zero.
  assign read_source[0] = codebook_read && address_q[3:2] == 2'd0;
  assign read_source[1] = codebook_read && address_q[3:2] == 2'd1;
  assign read_source[2] = codebook_read && address_q[3:2] == 2'd2;
  assign read_source[3] = calibration_read;

  // The first beat reads the whole entry, which the combine stage holds
  // for the request, so a commit between beats cannot split a request.
  assign beam_entry_read = beam_read && beam_beat == 2'd0;

  // staging registers
  analog_staging #(
    .WORDS (12),
    .INDEX (4)
  ) u_codebook_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (codebook_write),
    .word    (address_q[3:0]),
    .wdata   (wdata_q),
    .data    (codebook_stage)
  );

  analog_staging #(
    .WORDS (8),
    .INDEX (3)
  ) u_calibration_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (calibration_write),
    .word    (address_q[2:0]),
    .wdata   (wdata_q),
    .data    (calibration_stage)
  );

  // macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codebook_enable          <= 3'b000;
      codebook_write_enable    <= 1'b0;
      calibration_enable       <= 1'b0;
      calibration_write_enable <= 1'b0;
    end else begin
      codebook_enable          <= {3{codebook_commit}} | read_source[2:0] | {3{beam_entry_read}};
      codebook_write_enable    <= codebook_commit;
      calibration_enable       <= calibration_commit || calibration_read || beam_read;
      calibration_write_enable <= calibration_commit;
    end
  end

  always_ff @(posedge clk) begin
    codebook_address    <= macro_busy ? address_q[11:4] : beam_entry;
    calibration_address <= macro_busy ? address_q[8:3] : beam_row;
  end

  // macros
  for (genvar m = 0; m < 3; m++) begin : g_codebook
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (codebook_enable[m]),
      .we    (codebook_write_enable),
      .addr  (codebook_address),
      .wdata (codebook_stage[128*m +: 128]),
      .rdata (codebook_rdata[128*m +: 128])
    );
  end

  sram_64x256 u_calibration_sram (
    .clk   (clk),
    .ce    (calibration_enable),
    .we    (calibration_write_enable),
    .addr  (calibration_address),
    .wdata (calibration_stage),
    .rdata (calibration_rdata)
  );

  // read data valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codebook_fresh    <= 3'b000;
      calibration_fresh <= 1'b0;
    end else begin
      codebook_fresh    <= codebook_enable & ~{3{codebook_write_enable}};
      calibration_fresh <= calibration_enable && !calibration_write_enable;
    end
  end

  // capture registers
  for (genvar m = 0; m < 3; m++) begin : g_codebook_capture
    logic         gated_clock;
    logic [127:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (codebook_fresh[m]),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= codebook_rdata[128*m +: 128];
    end

    assign codebook_data[128*m +: 128] = value;
  end

  clock_gate u_calibration_gate (
    .clk     (clk),
    .enable  (calibration_fresh),
    .scan_en (scan_en),
    .gclk    (calibration_clock)
  );

  always_ff @(posedge calibration_clock) begin
    calibration_data <= calibration_rdata;
  end

  // read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_valid_1  <= 1'b0;
      beam_valid_2  <= 1'b0;
      capture_valid <= 1'b0;
      memory_read_1 <= 1'b0;
      memory_read_2 <= 1'b0;
      memory_read_3 <= 1'b0;
    end else begin
      beam_valid_1  <= beam_read;
      beam_valid_2  <= beam_valid_1;
      capture_valid <= beam_valid_2;
      memory_read_1 <= codebook_read || calibration_read;
      memory_read_2 <= memory_read_1;
      memory_read_3 <= memory_read_2;
    end
  end

  always_ff @(posedge clk) begin
    beam_tag_1      <= beam_tag;
    beam_tag_2      <= beam_tag_1;
    capture_tag     <= beam_tag_2;
    memory_source_1 <= read_source;
    memory_source_2 <= memory_source_1;
    memory_source_3 <= memory_source_2;
    memory_word_1   <= address_q[12] ? address_q[2:0] : {1'b0, address_q[1:0]};
    memory_word_2   <= memory_word_1;
    memory_word_3   <= memory_word_2;
  end

  // readback, word select beside each macro
  always_ff @(posedge clk) begin
    if (memory_read_3) begin
      readback_word[0] <= codebook_data[32*memory_word_3[1:0] +: 32];
      readback_word[1] <= codebook_data[128 + 32*memory_word_3[1:0] +: 32];
      readback_word[2] <= codebook_data[256 + 32*memory_word_3[1:0] +: 32];
      readback_word[3] <= calibration_data[32*memory_word_3 +: 32];
      readback_source  <= memory_source_3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= memory_read_3;
    end
  end

  // readback, macro select at the port
  always_comb begin
    readback_merge = 32'd0;
    for (int i = 0; i < 4; i++) begin
      readback_merge = readback_merge | (readback_word[i] & {32{readback_source[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rvalid <= 1'b0;
    end else begin
      mem_rvalid <= readback_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_valid) begin
      mem_rdata <= readback_merge;
    end
  end

endmodule

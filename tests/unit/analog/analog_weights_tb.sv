// ---------------------------------------------------------------------------
// analog_weights_tb.sv : unit bench of the analog weight partition
// ---------------------------------------------------------------------------
module analog_weights_tb;

  localparam int MAX_REQUESTS = 4096;
  localparam int TIMEOUT      = 400000;
  localparam int ENTRY_ROUNDS = 4;
  localparam int RESET_STALL  = 40;

  typedef enum int {BEAM_IDLE, BEAM_STREAM, BEAM_REPEAT} beam_mode_t;
  typedef enum int {CHECK_STREAM, CHECK_REWRITE} check_mode_t;
  typedef enum int {MEM_OFF, MEM_LOAD, MEM_READBACK, MEM_RANDOM, MEM_DRAIN, MEM_REWRITE} mem_mode_t;
  typedef enum int {VERSION_NONE, VERSION_OLD, VERSION_NEW} version_t;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         beam_valid;
  logic         beam_ready;
  logic [31:0]  beam_data;
  logic         elem_valid;
  logic         elem_ready;
  logic [159:0] elem_data;
  logic         mem_req;
  logic         mem_we;
  logic [12:0]  mem_addr;
  logic [31:0]  mem_wdata;
  logic [31:0]  mem_rdata;
  logic         mem_rvalid;
  logic [3:0]   scan_out;

  // vectors
  logic [383:0] codebook_init   [256];
  logic [255:0] calibration_init[64];
  logic [31:0]  requests        [MAX_REQUESTS];
  logic [159:0] expected        [4*MAX_REQUESTS];
  logic [31:0]  counts          [4];
  logic [31:0]  rewrite_words   [4];
  logic [383:0] rewrite_entry   [1];
  logic [255:0] rewrite_row     [1];
  logic [159:0] rewrite_beats   [16];

  // memory contents as written
  logic [383:0] shadow_codebook   [256];
  logic [255:0] shadow_calibration[64];

  int           cycle;
  int           errors;

  analog_weights dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .beam_data  (beam_data),
    .elem_valid (elem_valid),
    .elem_ready (elem_ready),
    .elem_data  (elem_data),
    .mem_req    (mem_req),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata),
    .mem_rvalid (mem_rvalid)
  );

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $display("analog_weights_tb: FAIL timeout at cycle %0d", cycle);
      $finish;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("analog_weights_tb: ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Beam requests
  // ---------------------------------------------------------------------------

  beam_mode_t  beam_mode;
  int          beam_next;
  int          beam_stop;
  int          beam_percent;
  logic [31:0] repeat_word;
  int          repeat_left;
  int          accepted;
  int          accept_cycle;

  always @(posedge clk) begin
    logic free;
    logic send;

    free = !(beam_valid && !beam_ready);
    if (beam_valid && beam_ready) begin
      accepted++;
      accept_cycle = cycle;
      if (beam_mode == BEAM_STREAM) begin
        beam_next++;
      end
      if (beam_mode == BEAM_REPEAT) begin
        repeat_left--;
      end
    end

    if (free) begin
      send = $urandom_range(99) < beam_percent;
      if (beam_mode == BEAM_STREAM && beam_next < beam_stop && send) begin
        beam_valid <= 1'b1;
        beam_data  <= requests[beam_next];
      end else if (beam_mode == BEAM_REPEAT && repeat_left > 0 && send) begin
        beam_valid <= 1'b1;
        beam_data  <= repeat_word;
      end else begin
        beam_valid <= 1'b0;
        beam_data  <= $urandom;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Element words
  // ---------------------------------------------------------------------------

  check_mode_t check_mode;
  int          ready_percent;
  int          stall_left;
  int          received;
  int          first_beat_cycle;
  int          last_beat_cycle;
  int          rewrite_old;
  int          rewrite_new;
  int          old_beats;
  int          new_beats;
  logic        seen_new;
  logic        whole_request;
  version_t    request_version;
  int          mixed_requests;

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      elem_ready <= 1'b0;
    end else if (ready_percent < 100 && $urandom_range(999) < 3) begin
      stall_left = $urandom_range(60, 20);
      elem_ready <= 1'b0;
    end else begin
      elem_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // Every beat of a request must come from one codebook entry version.
  function automatic void note_version(input version_t version);
    if (whole_request && request_version != VERSION_NONE && request_version != version) begin
      mixed_requests++;
      fail($sformatf("request %0d beat %0d is from the %s entry, earlier beats from the %s one",
                     received / 4, received % 4, version == VERSION_NEW ? "new" : "old",
                     version == VERSION_NEW ? "old" : "new"));
    end
    request_version = version;
  endfunction

  always @(posedge clk) begin
    int          position;
    logic [159:0] old_word;
    logic [159:0] new_word;

    if (rst_n && $isunknown(elem_valid)) begin
      fail("elem_valid unknown");
    end
    if (elem_valid && elem_ready) begin
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      if (check_mode == CHECK_STREAM) begin
        if (elem_data !== expected[received]) begin
          fail($sformatf("beat %0d is %h, expected %h", received, elem_data, expected[received]));
        end
      end else begin
        position = received % 4;
        if (position == 0) begin
          request_version = VERSION_NONE;
        end
        old_word = rewrite_beats[rewrite_old + position];
        new_word = rewrite_beats[rewrite_new + position];
        if (old_word != new_word && elem_data === new_word) begin
          new_beats++;
          seen_new = 1'b1;
          note_version(VERSION_NEW);
        end else if (old_word != new_word && elem_data === old_word) begin
          old_beats++;
          note_version(VERSION_OLD);
          if (seen_new) begin
            fail($sformatf("beat %0d from the old entry after a new one", received));
          end
        end else if (elem_data !== old_word) begin
          fail($sformatf("beat %0d is %h, neither old %h nor new %h", received, elem_data, old_word, new_word));
        end
      end
      received++;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------

  mem_mode_t    mem_mode;
  int           mem_percent;
  logic         read_pending;
  logic [31:0]  read_expected;
  int           read_cycle;
  int           read_latency;
  int           reads_checked;
  int           next_write_cycle;
  int           load_position;
  int           readback_position;
  logic         mem_done;
  int           macro_accesses;
  int           busy_accesses;

  logic         job_active;
  logic         job_calibration;
  int           job_index;
  logic [383:0] job_data;
  int           job_word;
  logic         job_started;
  int           rewrite_after;
  logic         rewrite_calibration;
  int           rewrite_index;
  logic [383:0] rewrite_data;

  function automatic logic [12:0] codebook_address(int entry, int word);
    return {1'b0, 8'(entry), 4'(word)};
  endfunction

  function automatic logic [12:0] calibration_address(int row, int word);
    return {1'b1, 3'b000, 6'(row), 3'(word)};
  endfunction

  function automatic logic beams_in_flight();
    return accepted * 4 > received || beam_valid;
  endfunction

  task automatic issue_read(input logic calibration, input int index, input int word);
    mem_req       <= 1'b1;
    mem_we        <= 1'b0;
    mem_wdata     <= $urandom;
    read_pending  = 1'b1;
    read_cycle    = cycle;
    if (calibration) begin
      mem_addr      <= calibration_address(index, word);
      read_expected = shadow_calibration[index][32*word +: 32];
    end else begin
      mem_addr      <= codebook_address(index, word);
      read_expected = word < 12 ? shadow_codebook[index][32*word +: 32] : 32'd0;
    end
    macro_accesses++;
    if (beams_in_flight()) begin
      busy_accesses++;
    end
  endtask

  task automatic issue_random_read();
    if ($urandom_range(1) == 1) begin
      issue_read(1'b1, $urandom_range(63), $urandom_range(7));
    end else begin
      issue_read(1'b0, $urandom_range(255), $urandom_range(11));
    end
  endtask

  task automatic start_job(input logic calibration, input int index, input logic [383:0] data);
    job_active      = 1'b1;
    job_calibration = calibration;
    job_index       = index;
    job_data        = data;
    job_word        = 0;
  endtask

  task automatic issue_job_write();
    int last;

    last          = job_calibration ? 7 : 11;
    mem_req       <= 1'b1;
    mem_we        <= 1'b1;
    mem_wdata     <= job_data[32*job_word +: 32];
    mem_addr      <= job_calibration ? calibration_address(job_index, job_word)
                                     : codebook_address(job_index, job_word);
    next_write_cycle = cycle + 2;
    if (job_word == last) begin
      if (job_calibration) begin
        shadow_calibration[job_index] = job_data[255:0];
      end else begin
        shadow_codebook[job_index] = job_data;
      end
      job_active = 1'b0;
      macro_accesses++;
      if (beams_in_flight()) begin
        busy_accesses++;
      end
    end
    job_word++;
  endtask

  // Random jobs load new data into spare entries and write used entries
  // and rows back unchanged, so the expected beats stay valid.
  task automatic start_random_job();
    int choice;

    choice = $urandom_range(2);
    if (choice == 0) begin
      start_job(1'b0, $urandom_range(255, counts[3]), {$urandom, $urandom, $urandom, $urandom,
                                                       $urandom, $urandom, $urandom, $urandom,
                                                       $urandom, $urandom, $urandom, $urandom});
    end else if (choice == 1) begin
      job_index = $urandom_range(255);
      start_job(1'b0, job_index, shadow_codebook[job_index]);
    end else begin
      job_index = $urandom_range(63);
      start_job(1'b1, job_index, {128'd0, shadow_calibration[job_index]});
    end
  endtask

  always @(posedge clk) begin
    logic may_read;
    logic may_write;
    int   latency;

    if (mem_rvalid) begin
      latency = cycle - read_cycle - 1;
      if (!read_pending) begin
        fail("mem_rvalid without a read");
      end else begin
        if (mem_rdata !== read_expected) begin
          fail($sformatf("read %h, expected %h", mem_rdata, read_expected));
        end
        if (read_latency < 0) begin
          read_latency = latency;
        end else if (latency != read_latency) begin
          fail($sformatf("read latency %0d, earlier %0d", latency, read_latency));
        end
        reads_checked++;
      end
      read_pending = 1'b0;
    end

    mem_req   <= 1'b0;
    mem_we    <= 1'($urandom);
    mem_addr  <= 13'($urandom);
    mem_wdata <= $urandom;

    may_read  = !read_pending;
    may_write = !read_pending && cycle >= next_write_cycle;

    case (mem_mode)
      MEM_LOAD : begin
        if (!job_active && load_position < 320) begin
          if (load_position < 256) begin
            start_job(1'b0, load_position, codebook_init[load_position]);
          end else begin
            start_job(1'b1, load_position - 256, {128'd0, calibration_init[load_position - 256]});
          end
          load_position++;
        end
        if (job_active && may_write) begin
          issue_job_write();
        end
        mem_done = !job_active && load_position == 320;
      end

      MEM_READBACK : begin
        if (may_read && readback_position < 256 * 16 + 64 * 8) begin
          if (readback_position < 256 * 16) begin
            issue_read(1'b0, readback_position / 16, readback_position % 16);
          end else begin
            issue_read(1'b1, (readback_position - 256 * 16) / 8, readback_position % 8);
          end
          readback_position++;
        end
        mem_done = readback_position == 256 * 16 + 64 * 8 && !read_pending;
      end

      MEM_RANDOM, MEM_DRAIN : begin
        if (mem_mode == MEM_RANDOM && !job_active && $urandom_range(99) < 4) begin
          start_random_job();
        end
        if ($urandom_range(99) < mem_percent) begin
          if (job_active && may_write && (mem_mode == MEM_DRAIN || $urandom_range(1) == 1)) begin
            issue_job_write();
          end else if (may_read && mem_mode == MEM_RANDOM) begin
            issue_random_read();
          end
        end
        mem_done = !job_active && !read_pending;
      end

      MEM_REWRITE : begin
        if (!job_started && accepted >= rewrite_after) begin
          start_job(rewrite_calibration, rewrite_index, rewrite_data);
          job_started = 1'b1;
        end
        if (job_active && may_write && $urandom_range(2) != 0) begin
          issue_job_write();
        end else if (may_read && $urandom_range(1) == 1) begin
          issue_random_read();
        end
        mem_done = job_started && !job_active && !read_pending;
      end

      default : begin
        mem_done = !read_pending;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic set_mem(input mem_mode_t mode);
    @(negedge clk);
    mem_done = 1'b0;
    mem_mode = mode;
    @(negedge clk);
    wait (mem_done);
    @(negedge clk);
  endtask

  task automatic stream(input int first, input int stop, input int valid_percent, input int ready);
    @(negedge clk);
    beam_next     = first;
    beam_stop     = stop;
    beam_percent  = valid_percent;
    ready_percent = ready;
    beam_mode     = BEAM_STREAM;
  endtask

  task automatic drain_beams(input int beats);
    wait (received == beats);
    @(negedge clk);
    beam_mode = BEAM_IDLE;
  endtask

  // Beats [old_base +: 4] and [new_base +: 4] of rewrite_beats are the
  // request's beats before and after the write.
  task automatic rewrite(input logic calibration, input int old_base, input int new_base,
                         input logic [31:0] word, input int index, input logic [383:0] data,
                         output int old_count, output int new_count);
    @(negedge clk);
    received            = 0;
    old_beats           = 0;
    new_beats           = 0;
    seen_new            = 1'b0;
    whole_request       = !calibration;
    request_version     = VERSION_NONE;
    check_mode          = CHECK_REWRITE;
    rewrite_old         = old_base;
    rewrite_new         = new_base;
    accepted            = 0;
    repeat_word         = word;
    repeat_left         = 64;
    beam_percent        = 100;
    ready_percent       = 85;
    rewrite_after       = 8;
    rewrite_calibration = calibration;
    rewrite_index       = index;
    rewrite_data        = data;
    job_started         = 1'b0;
    beam_mode           = BEAM_REPEAT;
    set_mem(MEM_REWRITE);
    drain_beams(64 * 4);
    old_count = old_beats;
    new_count = new_beats;
    if (old_beats == 0 || new_beats == 0) begin
      fail($sformatf("rewrite saw %0d old and %0d new beats", old_beats, new_beats));
    end
    if (!seen_new) begin
      fail("rewrite never reached the element words");
    end
  endtask

  initial begin
    string directory;
    int    latency_count;
    int    throughput_count;
    int    random_count;
    int    beats;
    int    start_cycle;
    int    old_count;
    int    new_count;
    int    entry_index;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/codebook.hex"}, codebook_init);
    $readmemh({directory, "/calibration.hex"}, calibration_init);
    $readmemh({directory, "/requests.hex"}, requests);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/rewrite_words.hex"}, rewrite_words);
    $readmemh({directory, "/rewrite_entry.hex"}, rewrite_entry);
    $readmemh({directory, "/rewrite_row.hex"}, rewrite_row);
    $readmemh({directory, "/rewrite_beats.hex"}, rewrite_beats);
    latency_count    = counts[0];
    throughput_count = counts[1];
    random_count     = counts[2];

    // bench state
    cycle            = 0;
    errors           = 0;
    beam_mode        = BEAM_IDLE;
    beam_percent     = 0;
    beam_next        = 0;
    beam_stop        = 0;
    repeat_left      = 0;
    accepted         = 0;
    check_mode       = CHECK_STREAM;
    whole_request    = 1'b0;
    request_version  = VERSION_NONE;
    mixed_requests   = 0;
    ready_percent    = 100;
    stall_left       = 0;
    received         = 0;
    first_beat_cycle = -1;
    mem_mode         = MEM_OFF;
    mem_percent      = 50;
    read_pending     = 1'b0;
    read_latency     = -1;
    reads_checked    = 0;
    next_write_cycle = 0;
    load_position    = 0;
    job_active       = 1'b0;
    macro_accesses   = 0;
    busy_accesses    = 0;
    beam_valid       = 1'b0;
    beam_data        = '0;
    elem_ready       = 1'b0;
    mem_req          = 1'b0;
    mem_we           = 1'b0;
    mem_addr         = '0;
    mem_wdata        = '0;

    // reset
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // load and read back
    set_mem(MEM_LOAD);
    readback_position = 0;
    set_mem(MEM_READBACK);
    $display("analog_weights_tb: loaded and read back %0d words, read latency %0d cycles",
             reads_checked, read_latency);

    // latency
    stream(0, latency_count, 100, 100);
    drain_beams(4 * latency_count);
    $display("analog_weights_tb: beam latency %0d cycles (accepted at %0d, first elem_valid at %0d)",
             first_beat_cycle - accept_cycle - 1, accept_cycle, first_beat_cycle - 1);

    // throughput
    first_beat_cycle = -1;
    beats            = received;
    stream(latency_count, latency_count + throughput_count, 100, 100);
    drain_beams(4 * (latency_count + throughput_count));
    beats = received - beats;
    $display("analog_weights_tb: throughput %0d beats in %0d cycles (%0d requests back to back)",
             beats, last_beat_cycle - first_beat_cycle + 1, throughput_count);

    // random traffic against memory accesses
    start_cycle    = cycle;
    macro_accesses = 0;
    busy_accesses  = 0;
    reads_checked  = 0;
    stream(latency_count + throughput_count, latency_count + throughput_count + random_count, 70, 70);
    @(negedge clk);
    mem_mode = MEM_RANDOM;
    drain_beams(4 * (latency_count + throughput_count + random_count));
    set_mem(MEM_DRAIN);
    $display("analog_weights_tb: random %0d requests in %0d cycles, %0d macro accesses (%0d with beams in flight), %0d reads checked",
             random_count, cycle - start_cycle, macro_accesses, busy_accesses, reads_checked);

    // entry rewritten under traffic, new and original in turn
    entry_index = rewrite_words[1];
    for (int round = 0; round < ENTRY_ROUNDS; round++) begin
      if (round % 2 == 0) begin
        rewrite(1'b0, 0, 4, rewrite_words[0], entry_index, rewrite_entry[0], old_count, new_count);
      end else begin
        rewrite(1'b0, 4, 0, rewrite_words[0], entry_index, codebook_init[entry_index], old_count, new_count);
      end
      $display("analog_weights_tb: codebook entry %0d rewritten under traffic (round %0d), %0d old and %0d new beats",
               entry_index, round, old_count, new_count);
    end
    $display("analog_weights_tb: found %0d requests with beats from two codebook entry versions", mixed_requests);

    // row rewritten under traffic
    rewrite(1'b1, 8, 12, rewrite_words[2], rewrite_words[3], {128'd0, rewrite_row[0]}, old_count, new_count);
    $display("analog_weights_tb: calibration row %0d rewritten under traffic, %0d old and %0d new beats",
             rewrite_words[3], old_count, new_count);

    // final contents
    set_mem(MEM_DRAIN);
    reads_checked     = 0;
    readback_position = 0;
    set_mem(MEM_READBACK);
    $display("analog_weights_tb: final read back of %0d words", reads_checked);

    // Reset with the element port stalled. The top holds elem_ready high at
    // the end of the partition's reset, so only this bench covers the case.
    ready_percent = 100;
    stall_left    = RESET_STALL;
    rst_n         = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    while (stall_left > 0) begin
      @(negedge clk);
      if (elem_valid) begin
        fail("elem_valid high after a reset with elem_ready low and no request");
        break;
      end
    end
    $display("analog_weights_tb: reset with elem_ready low, %0d cycles watched after it", RESET_STALL - 16);

    repeat (20) @(negedge clk);
    if (elem_valid || mem_rvalid) begin
      fail("outputs still valid at the end");
    end
    if (errors == 0) begin
      $display("analog_weights_tb: PASS");
    end else begin
      $display("analog_weights_tb: FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

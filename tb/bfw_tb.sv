// ---------------------------------------------------------------------------
// bfw_tb.sv : self-checking top-level testbench of bfw_top
// ---------------------------------------------------------------------------
module bfw_tb;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------
  localparam int SUBBANDS          = 64;
  localparam int BEATS             = 32;
  localparam int LAMBDA_COUNT      = 3;
  localparam int ENTRY_COUNT       = 4;
  localparam int ROW_COUNT         = 12;
  localparam int OBJECT_COUNT      = ENTRY_COUNT + ROW_COUNT;
  localparam int REQUEST_COUNT     = 256;
  localparam int GENERAL_REQUESTS  = 192;
  localparam int RECORD            = 17;
  localparam int ENTRY_WORDS       = 12;
  localparam int ROW_WORDS         = 8;
  localparam int ENTRY_BASE        = ENTRY_COUNT + ROW_COUNT;
  localparam int ROW_BASE          = ENTRY_BASE + 2 * ENTRY_COUNT * ENTRY_WORDS;
  localparam int ANALOG_WORDS      = ROW_BASE + 2 * ROW_COUNT * ROW_WORDS;

  localparam int TURNAROUND_LIMIT  = 39321;
  localparam int LANE_INTERVAL_MAX = 2120;
  localparam int INTERVAL_SUBBANDS = 4;
  localparam int BEAM_LATENCY_MAX  = 11;
  localparam int CLK_RESET_CYCLES  = 16;
  localparam int ARESET_CYCLES     = 8;
  localparam int RESET_REACH       = 12;
  localparam int ERROR_LIMIT       = 20;
  localparam int HELD_PRECODERS    = 32'h7FFF_FFFF;

  // A lane sends a precoder about every 2,100 cycles (Specification,
  // section 9.1), so its next one is due within 2,400 cycles of the last.
  localparam int PRECODER_GAP_MAX  = 2400;

  // A lane reads out its only subband about 1,880 cycles after that
  // subband's last beat, 256 cycles before its precoder phase ends
  // (Inversion Lane Arithmetic, section 8).
  localparam int READ_OUT_CYCLES   = 1880;

  localparam logic [31:0] ID_VALUE     = 32'h4246_5701;
  localparam logic [31:0] LAMBDA_RESET = 32'h0001_0000;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_LAMBDA    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_DROPS     = 16'h0010;
  localparam logic [15:0] ADDR_SUBBANDS  = 16'h0020;
  localparam logic [15:0] ADDR_PRECODERS = 16'h0024;
  localparam logic [15:0] ADDR_BEAMS     = 16'h0028;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Vectors from the reference model
  // ---------------------------------------------------------------------------
  logic [127:0] estimate_table [0:SUBBANDS*BEATS-1];
  logic [127:0] precoder_table [0:LAMBDA_COUNT*SUBBANDS*BEATS-1];
  logic [31:0]  lambda_table   [0:LAMBDA_COUNT-1];
  logic [31:0]  analog_table   [0:ANALOG_WORDS-1];
  logic [159:0] beam_table     [0:REQUEST_COUNT*RECORD-1];

  initial begin
    $readmemh("tests/cases/estimates.hex", estimate_table);
    $readmemh("tests/cases/precoders.hex", precoder_table);
    $readmemh("tests/cases/lambdas.hex", lambda_table);
    $readmemh("tests/cases/analog.hex", analog_table);
    $readmemh("tests/cases/beams.hex", beam_table);
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  logic         est_valid;
  logic         est_ready;
  logic [127:0] est_data;
  logic [7:0]   est_tag;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         beam_valid;
  logic         beam_ready;
  logic [31:0]  beam_data;
  logic         elem_valid;
  logic         elem_ready;
  logic [159:0] elem_data;
  logic         pc_valid;
  logic         pc_ready;
  logic [135:0] pc_data;

  bfw_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_tag       (est_tag),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .beam_valid    (beam_valid),
    .beam_ready    (beam_ready),
    .beam_data     (beam_data),
    .elem_valid    (elem_valid),
    .elem_ready    (elem_ready),
    .elem_data     (elem_data),
    .pc_valid      (pc_valid),
    .pc_ready      (pc_ready),
    .pc_data       (pc_data)
  );

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string       test_name;
  bit          trace;
  int unsigned seed;
  real         period_ns;
  real         skew_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    skew_ns = period_ns / 4.0;
    trace = $test$plusargs("trace");
  end

  // Own xorshift generator, so that a run repeats whatever the simulator
  // seeds $urandom with.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  longint cycle;

  // aclk toggles on every clk rising edge, so its rising edges fall on every
  // second one.
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    #1;
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic tick();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  realtime last_atick;

  task automatic atick();
    @(posedge aclk);
    #(skew_ns);
    last_atick = $realtime;
  endtask

  // An access starts just after a rising aclk edge, so that the monitor sees
  // its valid before the edge that may take it.
  task automatic aclk_align();
    if ($realtime != last_atick) begin
      atick();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Errors and verdict
  // ---------------------------------------------------------------------------
  int  errors;
  bit  checking;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  always @(negedge clk) begin
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------
  typedef struct {
    int     tag;
    int     channel;
    int     lambda_mask;
    int     lambda_epoch;
    longint last_offer;
  } subband_t;

  typedef struct {
    int     request;
    int     entry;
    int     row [4];
    int     entry_mask;
    int     row_mask [4];
    int     entry_stamp;
    int     row_stamp [4];
    longint accepted;
    bit     timed;
  } beam_t;

  subband_t owed_subbands [$];
  beam_t    owed_beams [$];

  // lambda history
  int       lambda_now;
  int       lambda_next;
  bit       lambda_busy;
  logic [31:0] lambda_value;
  int       lambda_log [$];

  // codebook entries (objects 0..3) and calibration rows (4..15)
  int       object_now [OBJECT_COUNT];
  int       object_next [OBJECT_COUNT];
  bit       object_busy [OBJECT_COUNT];
  int       object_stamp [OBJECT_COUNT];

  // counters since the last rst_n
  int       expected_subbands;
  int       expected_precoders;
  int       expected_beams;
  int       expected_drops;

  longint   last_offer_cycle;
  longint   last_precoder_cycle;
  int       precoders_started;
  int       precoders_finished;
  int       beam_latency_worst;
  int       precoder_deadline;

  function automatic int lambda_mask_now();
    return (1 << lambda_now) | (lambda_busy ? (1 << lambda_next) : 0);
  endfunction

  function automatic void lambda_event(int index);
    lambda_log.push_back(index);
  endfunction

  function automatic int object_mask(int index);
    if (object_now[index] < 0) begin
      return 0;
    end
    return (1 << object_now[index]) | (object_busy[index] ? (1 << object_next[index]) : 0);
  endfunction

  function automatic logic [7:0] entry_number(int k);
    return analog_table[k][7:0];
  endfunction

  function automatic int row_number(int k);
    return int'(analog_table[ENTRY_COUNT + k]);
  endfunction

  function automatic logic [31:0] entry_word(int version, int k, int w);
    return analog_table[ENTRY_BASE + (version * ENTRY_COUNT + k) * ENTRY_WORDS + w];
  endfunction

  function automatic logic [31:0] row_word(int version, int k, int w);
    return analog_table[ROW_BASE + (version * ROW_COUNT + k) * ROW_WORDS + w];
  endfunction

  function automatic logic [15:0] entry_address(int entry, int w);
    return 16'h4000 + 16'(4 * (16 * entry + w));
  endfunction

  function automatic logic [15:0] row_address(int row, int w);
    return 16'h8000 + 16'(4 * (8 * row + w));
  endfunction

  function automatic int lambda_index(logic [31:0] value);
    for (int l = 0; l < LAMBDA_COUNT; l++) begin
      if (lambda_table[l] == value) begin
        return l;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  longint clk_reset_fall;
  longint aclk_reset_fall;

  initial begin
    rst_n     = 1'b0;
    aresetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  end

  // clk-domain records cleared
  function automatic void clk_reset_records();
    clk_reset_fall = cycle;
    owed_subbands.delete();
    owed_beams.delete();
    expected_subbands  = 0;
    expected_precoders = 0;
    expected_beams     = 0;
    expected_drops     = 0;
    lambda_now   = 0;
    lambda_busy  = 1'b0;
    lambda_value = LAMBDA_RESET;
    lambda_event(0);
    choice_reset();
  endfunction

  always @(negedge rst_n) begin
    clk_reset_records();
  end

  task automatic pulse_clk_reset(int cycles);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_aclk_reset(int aclk_cycles);
    aresetn = 1'b0;
    #(2.0 * period_ns * aclk_cycles);
    aresetn = 1'b1;
  endtask

  task automatic pulse_both_resets(int cycles);
    rst_n   = 1'b0;
    aresetn = 1'b0;
    #(period_ns * cycles);
    rst_n   = 1'b1;
    aresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Estimate source
  // ---------------------------------------------------------------------------
  typedef struct {
    int tag;
    int channel;
    int length;
    int pause_beat;
    int pause_cycles;
    int pause_precoders;
  } job_t;

  job_t   estimate_jobs [$];
  int     estimate_beat;
  int     estimate_pause;
  bit     estimate_fire;
  bit     estimate_flush;
  int     estimate_gap_percent;
  int     jobs_finished;

  always @(negedge rst_n) begin
    estimate_flush = 1'b1;
  end

  initial begin
    est_valid = 1'b0;
    est_data  = '0;
    est_tag   = '0;
    estimate_beat = 0;
    estimate_pause = 0;
    forever begin
      tick();
      if (estimate_flush) begin
        estimate_flush = 1'b0;
        estimate_jobs.delete();
        est_valid = 1'b0;
        estimate_beat = 0;
        estimate_pause = 0;
      end
      if (est_valid && estimate_fire) begin
        job_t job;
        job = estimate_jobs[0];
        est_valid = 1'b0;
        if (estimate_beat == 0 && rst_n) begin
          expected_subbands++;
        end
        estimate_beat++;
        // lambda acknowledged before the last beat must be used
        if (estimate_beat == BEATS) begin
          for (int i = owed_subbands.size() - 1; i >= 0; i--) begin
            if (owed_subbands[i].tag == job.tag) begin
              owed_subbands[i].lambda_mask  = lambda_mask_now();
              owed_subbands[i].lambda_epoch = lambda_log.size();
              break;
            end
          end
        end
        if (estimate_beat == job.length) begin
          if (trace) begin
            $display("trace cycle %0d: subband tag %0d estimate %0d, %0d beats, last beat taken", cycle, job.tag, job.channel, job.length);
          end
          void'(estimate_jobs.pop_front());
          estimate_beat = 0;
          jobs_finished++;
          if (job.length < BEATS && rst_n) begin
            expected_drops++;
          end
        end
      end
      if (!est_valid && estimate_jobs.size() > 0) begin
        job_t job;
        bit   hold;
        job  = estimate_jobs[0];
        hold = estimate_gap_percent > 0 && random_below(100) < estimate_gap_percent;
        if (estimate_beat == job.pause_beat) begin
          if (precoders_finished < job.pause_precoders) begin
            hold = 1'b1;
          end else if (estimate_pause < job.pause_cycles) begin
            estimate_pause++;
            hold = 1'b1;
          end
        end
        if (!hold) begin
          estimate_pause = 0;
          est_valid = 1'b1;
          est_tag   = 8'(job.tag);
          est_data  = estimate_table[job.channel * BEATS + estimate_beat];
          if (estimate_beat == 0 && job.length == BEATS) begin
            subband_t record;
            record.tag          = job.tag;
            record.channel      = job.channel;
            record.lambda_mask  = lambda_mask_now();
            record.lambda_epoch = lambda_log.size();
            record.last_offer   = 0;
            owed_subbands.push_back(record);
          end
          if (estimate_beat == BEATS - 1 && job.length == BEATS) begin
            last_offer_cycle = cycle + 1;
            for (int i = owed_subbands.size() - 1; i >= 0; i--) begin
              if (owed_subbands[i].tag == job.tag) begin
                owed_subbands[i].last_offer = last_offer_cycle;
                break;
              end
            end
          end
        end
      end
    end
  end

  function automatic job_t full_job(int tag, int channel);
    job_t job;
    job.tag             = tag;
    job.channel         = channel;
    job.length          = BEATS;
    job.pause_beat      = -1;
    job.pause_cycles    = 0;
    job.pause_precoders = 0;
    return job;
  endfunction

  task automatic send_subband(int tag, int channel);
    estimate_jobs.push_back(full_job(tag, channel));
  endtask

  task automatic send_partial(int tag, int channel, int length);
    job_t job;
    job = full_job(tag, channel);
    job.length = length;
    estimate_jobs.push_back(job);
  endtask

  // ---------------------------------------------------------------------------
  // Lane choice
  // ---------------------------------------------------------------------------
  // Directed runs predict the lane of each subband from the distribution
  // rules. The prediction holds only while no precoder completes between the
  // openings it covers, so those runs queue their subbands in one burst.
  int choice_tags [4][$];
  int choice_rotation;
  int choice_drops [4];

  function automatic void choice_reset();
    for (int lane = 0; lane < 4; lane++) begin
      choice_tags[lane].delete();
      choice_drops[lane] = 0;
    end
    choice_rotation = 0;
  endfunction

  function automatic void choice_idle();
    for (int lane = 0; lane < 4; lane++) begin
      choice_tags[lane].delete();
    end
  endfunction

  function automatic int choice_open(int tag);
    int least;
    int tied;
    int lane;
    for (int candidate = 0; candidate < 4; candidate++) begin
      foreach (choice_tags[candidate][i]) begin
        if (choice_tags[candidate][i] == tag) begin
          choice_tags[candidate].push_back(tag);
          return candidate;
        end
      end
    end

    least = 16;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (choice_tags[candidate].size() < least) begin
        least = choice_tags[candidate].size();
      end
    end
    tied = 0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (choice_tags[candidate].size() == least) begin
        tied++;
      end
    end

    lane = choice_rotation;
    for (int step = 0; step < 4; step++) begin
      lane = (choice_rotation + step) % 4;
      if (choice_tags[lane].size() == least) begin
        break;
      end
    end
    if (tied > 1) begin
      choice_rotation = (lane + 1) % 4;
    end
    choice_tags[lane].push_back(tag);
    return lane;
  endfunction

  function automatic logic [3:0] choice_busy();
    logic [3:0] busy;
    for (int lane = 0; lane < 4; lane++) begin
      busy[lane] = choice_tags[lane].size() > 0;
    end
    return busy;
  endfunction

  function automatic int planned_subband(int tag, int channel);
    estimate_jobs.push_back(full_job(tag, channel));
    return choice_open(tag);
  endfunction

  // The abort reaches the lane before the next opening, so the drop is
  // modelled at once.
  function automatic int planned_partial(int tag, int channel, int length);
    job_t job;
    int   lane;
    job = full_job(tag, channel);
    job.length = length;
    estimate_jobs.push_back(job);
    lane = choice_open(tag);
    void'(choice_tags[lane].pop_back());
    choice_drops[lane]++;
    return lane;
  endfunction

  task automatic send_paused(int tag, int channel, int beat, int after_precoders, int cycles);
    job_t job;
    job = full_job(tag, channel);
    job.pause_beat      = beat;
    job.pause_precoders = after_precoders;
    job.pause_cycles    = cycles;
    estimate_jobs.push_back(job);
  endtask

  // held at the beat until release_held
  task automatic send_held(int tag, int channel, int beat);
    send_paused(tag, channel, beat, HELD_PRECODERS, 0);
  endtask

  task automatic release_held();
    foreach (estimate_jobs[i]) begin
      if (estimate_jobs[i].pause_precoders == HELD_PRECODERS) begin
        estimate_jobs[i].pause_precoders = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Beam source
  // ---------------------------------------------------------------------------
  // Every request carries bits [31:22], which the design must ignore, from a
  // hash of its index, so that the other random streams stay as they are.
  function automatic logic [9:0] reserved_bits(int request);
    return 10'((request + 1) * 32'h9E37_79B1 >> 22);
  endfunction

  int     beam_jobs [$];
  int     beam_request;
  bit     beam_fire;
  bit     beam_flush;
  int     beam_gap;
  int     beam_wait;
  bit     beam_timed;

  always @(negedge rst_n) begin
    beam_flush = 1'b1;
  end

  initial begin
    beam_valid = 1'b0;
    beam_data  = '0;
    beam_wait  = 0;
    forever begin
      tick();
      if (beam_flush) begin
        beam_flush = 1'b0;
        beam_jobs.delete();
        beam_valid = 1'b0;
      end
      if (beam_valid && beam_fire) begin
        beam_valid = 1'b0;
        void'(beam_jobs.pop_front());
        beam_wait = beam_gap;
      end
      if (beam_wait > 0) begin
        beam_wait--;
      end else if (!beam_valid && beam_jobs.size() > 0) begin
        beam_request = beam_jobs[0];
        beam_valid   = 1'b1;
        beam_data    = beam_table[beam_request * RECORD][31:0];
        beam_data[31:22] = reserved_bits(beam_request);
      end
    end
  end

  // requests base + (start + i) mod span
  task automatic send_beams(int base, int start, int count, int span);
    for (int i = 0; i < count; i++) begin
      beam_jobs.push_back(base + (start + i) % span);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output readiness
  // ---------------------------------------------------------------------------
  int pc_ready_percent;
  bit pc_hold;
  int elem_ready_percent;
  bit elem_hold;

  initial begin
    pc_ready   = 1'b0;
    elem_ready = 1'b0;
    pc_ready_percent   = 100;
    elem_ready_percent = 100;
    forever begin
      tick();
      pc_ready   = !pc_hold && random_below(100) < pc_ready_percent;
      elem_ready = !elem_hold && random_below(100) < elem_ready_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate and precoder monitor
  // ---------------------------------------------------------------------------
  // Every monitor samples on the falling clk edge, half a cycle away from the
  // design's edges and from the drivers, which move just after rising edges.
  int          precoder_beat;
  bit          precoder_known;
  subband_t    precoder_record;
  int          precoder_mask;
  bit          precoder_reported;
  logic [7:0]  precoder_tag;
  longint      precoder_first;
  bit          pc_waiting;
  logic [135:0] pc_last;

  function automatic int lambda_mask_since(subband_t record);
    int mask;
    mask = record.lambda_mask;
    for (int i = record.lambda_epoch; i < lambda_log.size(); i++) begin
      mask |= 1 << lambda_log[i];
    end
    return mask;
  endfunction

  always @(negedge clk) begin
    estimate_fire = est_valid && est_ready;

    if (checking && rst_n && pc_waiting) begin
      if (!pc_valid || pc_data != pc_last) begin
        fail($sformatf("pc_valid or pc_data changed while pc_ready was low (tag %0d)", pc_last[135:128]));
      end
    end
    pc_waiting = rst_n && pc_valid && !pc_ready;
    pc_last    = pc_data;

    if (!rst_n) begin
      precoder_beat = 0;
    end else if (checking && pc_valid && pc_ready) begin
      logic [127:0] expected;
      if (precoder_beat == 0) begin
        int found;
        precoders_started++;
        precoder_first = cycle + 1;
        precoder_tag = pc_data[135:128];
        found = -1;
        for (int i = 0; i < owed_subbands.size(); i++) begin
          if (owed_subbands[i].tag == int'(precoder_tag)) begin
            found = i;
            break;
          end
        end
        precoder_known    = found >= 0;
        precoder_reported = 1'b0;
        if (!precoder_known) begin
          fail($sformatf("precoder with tag %0d was not owed", precoder_tag));
        end else begin
          precoder_record = owed_subbands[found];
          owed_subbands.delete(found);
          precoder_mask = lambda_mask_since(precoder_record);
        end
      end else if (pc_data[135:128] != precoder_tag) begin
        fail($sformatf("tag changed from %0d to %0d at beat %0d of a precoder", precoder_tag, pc_data[135:128], precoder_beat));
      end

      if (precoder_known) begin
        int matching;
        matching = 0;
        for (int l = 0; l < LAMBDA_COUNT; l++) begin
          if (precoder_mask[l]) begin
            expected = precoder_table[(l * SUBBANDS + precoder_record.channel) * BEATS + precoder_beat];
            if (pc_data[127:0] == expected) begin
              matching |= 1 << l;
            end
          end
        end
        if (matching == 0 && !precoder_reported) begin
          int first;
          first = 0;
          while (!precoder_mask[first]) begin
            first++;
          end
          expected = precoder_table[(first * SUBBANDS + precoder_record.channel) * BEATS + precoder_beat];
          fail($sformatf("precoder tag %0d estimate %0d beat %0d: got %h, expected %h (lambda %h%0s)",
                         precoder_tag, precoder_record.channel, precoder_beat, pc_data[127:0], expected,
                         lambda_table[first], $countones(precoder_mask) > 1 ? string'(" or another") : string'("")));
          precoder_reported = 1'b1;
        end
        if (matching != 0) begin
          precoder_mask = matching;
        end
      end

      precoder_beat++;
      if (precoder_beat == BEATS) begin
        precoder_beat = 0;
        expected_precoders++;
        precoders_finished++;
        last_precoder_cycle = cycle + 1;
        if (trace && precoder_known) begin
          $display("trace cycle %0d: precoder tag %0d estimate %0d done, %0d cycles after its last beat offered, %0d cycles on the port",
                   cycle + 1, precoder_tag, precoder_record.channel, last_precoder_cycle - precoder_record.last_offer,
                   last_precoder_cycle - precoder_first + 1);
        end
        if (precoder_known && precoder_deadline > 0 && last_precoder_cycle - precoder_record.last_offer > precoder_deadline) begin
          fail($sformatf("precoder tag %0d left %0d cycles after its last estimate beat, over %0d",
                         precoder_tag, last_precoder_cycle - precoder_record.last_offer, precoder_deadline));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beam and element monitor
  // ---------------------------------------------------------------------------
  int           element_beat;
  int           element_entry_mask;
  bit           element_reported;
  bit           element_seen;
  bit           elem_waiting;
  logic [159:0] elem_last;

  function automatic int object_of_entry(logic [7:0] entry);
    for (int k = 0; k < ENTRY_COUNT; k++) begin
      if (entry_number(k) == entry) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int object_of_row(int row);
    for (int k = 0; k < ROW_COUNT; k++) begin
      if (row_number(k) == row) begin
        return ENTRY_COUNT + k;
      end
    end
    return -1;
  endfunction

  function automatic beam_t beam_record(int request);
    beam_t       record;
    logic [31:0] word;
    word = beam_table[request * RECORD][31:0];
    record.request     = request;
    record.entry       = object_of_entry(word[7:0]);
    record.entry_mask  = object_mask(record.entry);
    record.entry_stamp = object_stamp[record.entry];
    for (int t = 0; t < 4; t++) begin
      record.row[t]       = object_of_row(int'(word[9:8]) * 16 + int'(word[11:10]) * 4 + t);
      record.row_mask[t]  = object_mask(record.row[t]);
      record.row_stamp[t] = object_stamp[record.row[t]];
    end
    record.accepted = cycle + 1;
    record.timed    = beam_timed;
    return record;
  endfunction

  always @(negedge clk) begin
    beam_fire = beam_valid && beam_ready;
    if (rst_n && checking && beam_fire) begin
      owed_beams.push_back(beam_record(beam_request));
      expected_beams++;
    end

    if (checking && rst_n && elem_waiting) begin
      if (!elem_valid || elem_data != elem_last) begin
        fail("elem_valid or elem_data changed while elem_ready was low");
      end
    end
    elem_waiting = rst_n && elem_valid && !elem_ready;
    elem_last    = elem_data;

    if (!rst_n) begin
      element_beat = 0;
      element_seen = 1'b0;
    end else if (checking && elem_valid) begin
      if (owed_beams.size() == 0) begin
        fail("element word was not owed");
      end else begin
        beam_t record;
        record = owed_beams[0];
        if (element_beat == 0 && !element_seen) begin
          int latency;
          element_seen       = 1'b1;
          element_entry_mask = record.entry_mask;
          element_reported   = 1'b0;
          if (object_stamp[record.entry] != record.entry_stamp) begin
            element_entry_mask = 3;
          end
          latency = int'(cycle - record.accepted);
          if (record.timed && latency > beam_latency_worst) begin
            beam_latency_worst = latency;
          end
        end
        if (elem_ready) begin
          int row_mask;
          int matching;
          row_mask = record.row_mask[element_beat];
          if (object_stamp[record.row[element_beat]] != record.row_stamp[element_beat]) begin
            row_mask = 3;
          end
          matching = 0;
          for (int entry_version = 0; entry_version < 2; entry_version++) begin
            for (int row_version = 0; row_version < 2; row_version++) begin
              if (element_entry_mask[entry_version] && row_mask[row_version]) begin
                if (elem_data == beam_table[record.request * RECORD + 1 + (entry_version * 2 + row_version) * 4 + element_beat]) begin
                  matching |= 1 << entry_version;
                end
              end
            end
          end
          if (matching == 0 && !element_reported) begin
            int    entry_version;
            int    row_version;
            string note;
            entry_version = element_entry_mask[0] ? 0 : 1;
            row_version   = row_mask[0] ? 0 : 1;
            note = "";
            for (int pair = 0; pair < 4; pair++) begin
              if (elem_data == beam_table[record.request * RECORD + 1 + pair * 4 + element_beat]) begin
                note = $sformatf(", which is codebook version %0d with calibration version %0d: the codebook version changed inside one request or arrived early",
                                 pair / 2, pair % 2);
              end
            end
            fail($sformatf("beam request %0d (%h) beat %0d: got %h, expected %h%s", record.request,
                           beam_table[record.request * RECORD][31:0], element_beat, elem_data,
                           beam_table[record.request * RECORD + 1 + (entry_version * 2 + row_version) * 4 + element_beat], note));
            element_reported = 1'b1;
          end
          if (trace) begin
            $display("trace cycle %0d: request %0d accepted %0d beat %0d entry versions %b row versions %b matched %b",
                     cycle, record.request, record.accepted, element_beat, element_entry_mask, row_mask, matching);
          end
          if (matching != 0) begin
            element_entry_mask = matching;
          end
          element_beat++;
          if (element_beat == 4) begin
            element_beat = 0;
            element_seen = 1'b0;
            void'(owed_beams.pop_front());
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reserved beam bits inside the design
  // ---------------------------------------------------------------------------
  // A sign-off bench may not reach inside the design, so this probe is built
  // only with +define+BFW_TB_ANALOG_PROBE (tests/unit/top/reserved_bits.sh).
`ifdef BFW_TB_ANALOG_PROBE
  bit analog_reserved_reported;

  always @(negedge clk) begin
    if (checking && !analog_reserved_reported && dut.u_analog.beam_data[31:22] !== 10'd0) begin
      fail($sformatf("beam_data[31:22] at the analog partition is %h, expected 0 (beam_data[31:22] at the port %h)",
                     dut.u_analog.beam_data[31:22], beam_data[31:22]));
      analog_reserved_reported = 1'b1;
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // AXI monitor
  // ---------------------------------------------------------------------------
  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          ar_fire;
  bit          r_fire;
  logic [1:0]  b_seen;
  logic [1:0]  r_seen_resp;
  logic [31:0] r_seen_data;
  bit          aw_taken;
  bit          w_taken;
  bit          write_owed;
  bit          read_owed;
  bit          b_waiting;
  bit          r_waiting;
  logic [1:0]  b_last;
  logic [33:0] r_last;
  logic [38:0] axi_outputs_high;

  function automatic logic [38:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  always @(negedge aresetn) begin
    aclk_reset_fall = cycle;
    aw_taken   = 1'b0;
    w_taken    = 1'b0;
    write_owed = 1'b0;
    read_owed  = 1'b0;
  end

  // AXI outputs may move only on rising aclk edges
  always @(negedge clk) begin
    if (aclk) begin
      axi_outputs_high = axi_outputs();
    end else if (checking && axi_outputs() != axi_outputs_high) begin
      fail($sformatf("AXI outputs changed on a clk edge between aclk edges (%h to %h)", axi_outputs_high, axi_outputs()));
    end
  end

  always @(negedge clk) begin
    if (!aclk) begin
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire  = s_axi_wvalid && s_axi_wready;
      b_fire  = s_axi_bvalid && s_axi_bready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire  = s_axi_rvalid && s_axi_rready;
      b_seen      = s_axi_bresp;
      r_seen_resp = s_axi_rresp;
      r_seen_data = s_axi_rdata;

      if (checking) begin
        if (aresetn && b_waiting && (!s_axi_bvalid || s_axi_bresp != b_last)) begin
          fail("bvalid or bresp changed while bready was low");
        end
        if (aresetn && r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_last)) begin
          fail("rvalid, rresp or rdata changed while rready was low");
        end
        if (aresetn && s_axi_bvalid && !write_owed) begin
          fail("write response that was not owed");
        end
        if (aresetn && s_axi_rvalid && !read_owed) begin
          fail("read response that was not owed");
        end
        if (ar_fire && (aw_taken || w_taken || write_owed || read_owed)) begin
          fail($sformatf("read address accepted while another access was open (address %b data %b write %b read %b)",
                         aw_taken, w_taken, write_owed, read_owed));
        end
        if ((aw_fire || w_fire) && read_owed) begin
          fail("write accepted while a read was open");
        end
        if ((aw_fire && (aw_taken || write_owed)) || (w_fire && (w_taken || write_owed))) begin
          fail("second write accepted before the first was answered");
        end
        if (ar_fire && !aw_taken && !w_taken && (s_axi_awvalid || s_axi_wvalid)) begin
          fail("read accepted ahead of a write requested in the same cycle");
        end
      end

      b_waiting = aresetn && s_axi_bvalid && !s_axi_bready;
      r_waiting = aresetn && s_axi_rvalid && !s_axi_rready;
      b_last    = s_axi_bresp;
      r_last    = {s_axi_rresp, s_axi_rdata};

      // whatever meets aresetn is discarded
      if (!aresetn) begin
        aw_fire = 1'b0;
        w_fire  = 1'b0;
        ar_fire = 1'b0;
        b_fire  = 1'b0;
        r_fire  = 1'b0;
        aw_taken   = 1'b0;
        w_taken    = 1'b0;
        write_owed = 1'b0;
        read_owed  = 1'b0;
      end

      if (aw_fire) begin
        aw_taken = 1'b1;
      end
      if (w_fire) begin
        w_taken = 1'b1;
      end
      if (aw_taken && w_taken) begin
        aw_taken   = 1'b0;
        w_taken    = 1'b0;
        write_owed = 1'b1;
      end
      if (b_fire) begin
        write_owed = 1'b0;
      end
      if (ar_fire) begin
        read_owed = 1'b1;
      end
      if (r_fire) begin
        read_owed = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ports quiet in reset
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (checking && !rst_n && cycle - clk_reset_fall >= RESET_REACH) begin
      if (est_ready || beam_ready || pc_valid || elem_valid) begin
        fail($sformatf("clk-domain port active %0d cycles into rst_n (est_ready %b beam_ready %b pc_valid %b elem_valid %b)",
                       cycle - clk_reset_fall, est_ready, beam_ready, pc_valid, elem_valid));
      end
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        fail("AXI ready high while the clk domain is in reset");
      end
    end
    if (checking && !aresetn && cycle - aclk_reset_fall >= RESET_REACH) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI ready or response valid high while aresetn is asserted");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------
  // order: 0 address and data together, 1 address first, 2 data first
  int axi_order;
  int axi_random;
  int bready_delay;
  int rready_delay;
  bit bready_hold;
  bit rready_hold;
  longint read_issue_cycle;
  longint read_answer_cycle;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
  end

  // A stuck AXI port ends the run at once, because nothing after it can be
  // judged and a hang would otherwise run to the watchdog.
  task automatic axi_time_out(int waited, string what);
    if (waited > 2000) begin
      fail($sformatf("AXI %s not taken within 2000 aclk cycles", what));
      finish_run();
    end
  endtask

  // discarded is set when aresetn ends the access without a response
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit discarded);
    int  order;
    int  lag;
    bit  address_done;
    bit  data_done;
    int  wait_cycles;
    aclk_align();
    order = axi_random ? random_below(3) : axi_order;
    lag   = axi_random ? random_below(3) : 1;
    address_done = 1'b0;
    data_done    = 1'b0;
    discarded    = 1'b0;
    response     = 2'bxx;
    s_axi_awaddr = address;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid  = order != 1;
    wait_cycles = 0;
    while (!(address_done && data_done)) begin
      atick();
      axi_time_out(wait_cycles, "write address or data");
      if (!aresetn) begin
        discarded = 1'b1;
        break;
      end
      if (s_axi_awvalid && aw_fire) begin
        s_axi_awvalid = 1'b0;
        address_done  = 1'b1;
      end
      if (s_axi_wvalid && w_fire) begin
        s_axi_wvalid = 1'b0;
        data_done    = 1'b1;
      end
      wait_cycles++;
      if (wait_cycles >= lag) begin
        if (!address_done && !s_axi_awvalid) begin
          s_axi_awvalid = 1'b1;
        end
        if (!data_done && !s_axi_wvalid) begin
          s_axi_wvalid = 1'b1;
        end
      end
    end
    if (!discarded) begin
      wait_cycles = 0;
      forever begin
        s_axi_bready = !bready_hold && wait_cycles >= bready_delay;
        atick();
        axi_time_out(wait_cycles, "write response");
        if (!aresetn) begin
          discarded = 1'b1;
          break;
        end
        if (b_fire) begin
          response = b_seen;
          break;
        end
        wait_cycles++;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    if (discarded) begin
      while (!aresetn) begin
        atick();
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit discarded);
    int wait_cycles;
    aclk_align();
    discarded     = 1'b0;
    response      = 2'bxx;
    data          = 'x;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    read_issue_cycle = cycle + 1;
    wait_cycles = 0;
    forever begin
      atick();
      axi_time_out(wait_cycles, "read address");
      wait_cycles++;
      if (!aresetn) begin
        discarded = 1'b1;
        break;
      end
      if (ar_fire) begin
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    wait_cycles = 0;
    while (!discarded) begin
      s_axi_rready = !rready_hold && wait_cycles >= rready_delay;
      atick();
      axi_time_out(wait_cycles, "read response");
      if (!aresetn) begin
        discarded = 1'b1;
        break;
      end
      if (r_fire) begin
        data     = r_seen_data;
        response = r_seen_resp;
        read_answer_cycle = cycle;
        break;
      end
      wait_cycles++;
    end
    s_axi_rready = 1'b0;
    if (discarded) begin
      while (!aresetn) begin
        atick();
      end
    end
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    bit         discarded;
    axi_write(address, data, strobe, response, discarded);
    if (discarded) begin
      fail($sformatf("write to %h discarded", address));
    end else if (response !== expected) begin
      fail($sformatf("write to %h strobe %b: response %b, expected %b", address, strobe, response, expected));
    end
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    bit          discarded;
    axi_read(address, data, response, discarded);
    if (discarded) begin
      fail($sformatf("read of %h discarded", address));
    end else if (response !== expected_response || data !== expected) begin
      fail($sformatf("read of %h: %h response %b, expected %h response %b", address, data, response, expected, expected_response));
    end
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         discarded;
    axi_read(address, data, response, discarded);
    if (discarded || response !== OKAY) begin
      fail($sformatf("read of %h: response %b%s", address, response, discarded ? ", discarded" : ""));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register and memory helpers
  // ---------------------------------------------------------------------------
  task automatic write_lambda(int index);
    lambda_next = index;
    lambda_busy = 1'b1;
    lambda_event(index);
    write_expect(ADDR_LAMBDA, lambda_table[index], 4'hF, OKAY);
    lambda_now   = index;
    lambda_busy  = 1'b0;
    lambda_value = lambda_table[index];
    lambda_event(index);
  endtask

  task automatic check_lambda();
    read_expect(ADDR_LAMBDA, lambda_value, OKAY);
  endtask

  task automatic object_commit_start(int index, int version);
    if (trace) begin
      $display("trace cycle %0d: object %0d committing version %0d", cycle, index, version);
    end
    object_next[index] = version;
    object_busy[index] = 1'b1;
    object_stamp[index]++;
  endtask

  task automatic object_commit_end(int index);
    if (trace) begin
      $display("trace cycle %0d: object %0d committed", cycle, index);
    end
    object_now[index]  = object_next[index];
    object_busy[index] = 1'b0;
    object_stamp[index]++;
  endtask

  task automatic load_entry(int k, int version);
    for (int w = 0; w < ENTRY_WORDS; w++) begin
      if (w == ENTRY_WORDS - 1) begin
        object_commit_start(k, version);
      end
      write_expect(entry_address(entry_number(k), w), entry_word(version, k, w), 4'hF, OKAY);
    end
    object_commit_end(k);
  endtask

  task automatic load_row(int k, int version);
    for (int w = 0; w < ROW_WORDS; w++) begin
      if (w == ROW_WORDS - 1) begin
        object_commit_start(ENTRY_COUNT + k, version);
      end
      write_expect(row_address(row_number(k), w), row_word(version, k, w), 4'hF, OKAY);
    end
    object_commit_end(ENTRY_COUNT + k);
  endtask

  task automatic check_entry(int k);
    for (int w = 0; w < ENTRY_WORDS; w++) begin
      read_expect(entry_address(entry_number(k), w), entry_word(object_now[k], k, w), OKAY);
    end
  endtask

  task automatic check_row(int k);
    for (int w = 0; w < ROW_WORDS; w++) begin
      read_expect(row_address(row_number(k), w), row_word(object_now[ENTRY_COUNT + k], k, w), OKAY);
    end
  endtask

  task automatic load_memory();
    for (int k = 0; k < ENTRY_COUNT; k++) begin
      load_entry(k, 0);
    end
    for (int k = 0; k < ROW_COUNT; k++) begin
      load_row(k, 0);
    end
  endtask

  int drops_lane [4];

  task automatic read_drops(output int total);
    logic [31:0] value;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_value(ADDR_DROPS + 16'(4 * lane), value);
      if (value[31:16] != 0) begin
        fail($sformatf("DROPS%0d upper bits set: %h", lane, value));
      end
      drops_lane[lane] = int'(value[15:0]);
      total += drops_lane[lane];
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int          total;
    read_value(ADDR_SUBBANDS, value);
    if (value != 32'(expected_subbands)) begin
      fail($sformatf("SUBBANDS %0d, expected %0d", value, expected_subbands));
    end
    read_value(ADDR_PRECODERS, value);
    if (value != 32'(expected_precoders)) begin
      fail($sformatf("PRECODERS %0d, expected %0d", value, expected_precoders));
    end
    read_value(ADDR_BEAMS, value);
    if (value != 32'(expected_beams)) begin
      fail($sformatf("BEAMS %0d, expected %0d", value, expected_beams));
    end
    read_drops(total);
    if (total != expected_drops) begin
      fail($sformatf("DROPS total %0d, expected %0d", total, expected_drops));
    end
  endtask

  task automatic check_status(logic [4:0] expected);
    logic [31:0] value;
    read_value(ADDR_STATUS, value);
    if (value[4:0] != expected) begin
      fail($sformatf("STATUS %b, expected %b", value[4:0], expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------
  function automatic bit traffic_idle();
    return estimate_jobs.size() == 0 && !est_valid && owed_subbands.size() == 0 && precoder_beat == 0
        && beam_jobs.size() == 0 && !beam_valid && owed_beams.size() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic still open after %0d cycles (%0d estimate jobs, %0d precoders owed, precoder at beat %0d, %0d beam jobs, %0d beams owed)",
                       what, limit, estimate_jobs.size(), owed_subbands.size(), precoder_beat, beam_jobs.size(), owed_beams.size()));
        return;
      end
    end
  endtask

  task automatic wait_estimates_taken(int limit, string what);
    int waited;
    waited = 0;
    while (estimate_jobs.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: estimates not taken after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------
  task automatic start_up(bit with_memory);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    for (int i = 0; i < 4; i++) begin
      void'(random_word());
    end
    for (int k = 0; k < OBJECT_COUNT; k++) begin
      object_now[k]   = -1;
      object_busy[k]  = 1'b0;
      object_stamp[k] = 0;
    end
    bready_delay = 0;
    rready_delay = 0;
    beam_gap     = 0;
    clk_reset_records();
    ticks(20);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    checking = 1'b1;
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    check_lambda();
    if (with_memory) begin
      load_memory();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  // ---------------------------------------------------------------------------
  // Shared steps
  // ---------------------------------------------------------------------------
  task automatic wait_precoders(int limit, string what);
    int waited;
    waited = 0;
    while (estimate_jobs.size() > 0 || est_valid || owed_subbands.size() > 0 || precoder_beat != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d precoders still owed after %0d cycles", what, owed_subbands.size(), limit));
        return;
      end
    end
  endtask

  task automatic measure_turnaround(string figure);
    longint turnaround;
    wait_precoders(3 * TURNAROUND_LIMIT, figure);
    turnaround = last_precoder_cycle - last_offer_cycle;
    $display("FIGURE %s %0d", figure, turnaround);
    if (turnaround > TURNAROUND_LIMIT) begin
      fail($sformatf("%s %0d is over %0d", figure, turnaround, TURNAROUND_LIMIT));
    end
  endtask

  task automatic stop_beams();
    while (beam_jobs.size() > 1) begin
      void'(beam_jobs.pop_back());
    end
    if (!beam_valid) begin
      beam_jobs.delete();
    end
  endtask

  task automatic wait_response(bit write, int limit);
    int waited;
    waited = 0;
    while (write ? !s_axi_bvalid : !s_axi_rvalid) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s stayed low for %0d cycles", write ? "bvalid" : "rvalid", limit));
        return;
      end
    end
  endtask

  function automatic logic [31:0] current_entry_word(int k, int w);
    return entry_word(object_now[k], k, w);
  endfunction

  // rst_n alone may finish an open access either way, never otherwise
  task automatic judge_caught_read(logic [15:0] address, logic [31:0] expected, logic [31:0] data, logic [1:0] response,
                                   bit discarded, bit may_discard);
    if (discarded) begin
      if (!may_discard) begin
        fail($sformatf("read of %h discarded by rst_n alone", address));
      end
    end else if (!((response === OKAY && data === expected) || (response === SLVERR && data === 32'h0))) begin
      fail($sformatf("read of %h caught by a reset: %h response %b, expected %h OKAY or 0 SLVERR", address, data, response, expected));
    end
  endtask

  task automatic judge_caught_write(logic [15:0] address, logic [1:0] response, bit discarded, bit may_discard);
    if (discarded) begin
      if (!may_discard) begin
        fail($sformatf("write to %h discarded by rst_n alone", address));
      end
    end else if (response !== OKAY && response !== SLVERR) begin
      fail($sformatf("write to %h caught by a reset: response %b", address, response));
    end
  endtask

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    start_up(1);

    // latency without contention
    beam_timed = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send_beams(0, i, 1, GENERAL_REQUESTS);
      wait_idle(200, "beam latency");
      ticks(6);
    end
    beam_timed = 1'b0;
    $display("FIGURE beam_latency_cycles %0d", beam_latency_worst);
    if (beam_latency_worst > BEAM_LATENCY_MAX) begin
      fail($sformatf("beam latency %0d cycles is over %0d", beam_latency_worst, BEAM_LATENCY_MAX));
    end

    // 64 subbands with beams alongside
    beam_gap = 14;
    send_beams(0, 0, 2200, GENERAL_REQUESTS);
    for (int i = 0; i < SUBBANDS; i++) begin
      send_subband(i, i);
    end
    measure_turnaround("turnaround_cycles");
    stop_beams();
    wait_idle(2000, "workload");
    check_counters();
    check_status(5'b0);
  endtask

  // ---------------------------------------------------------------------------
  // skew_tags
  // ---------------------------------------------------------------------------
  // Subbands of one tag all go to one lane. Queued together, each one after
  // the first is complete when the last step of the one before issues, so the
  // lane runs at full load and has the merge to itself.
  task automatic check_lane_interval(int tag);
    longint previous;
    longint interval;
    longint worst;
    int     finished;
    int     waited;

    for (int i = 0; i < INTERVAL_SUBBANDS; i++) begin
      send_subband(tag, i);
    end

    previous = -1;
    worst    = 0;
    finished = precoders_finished;
    for (int i = 0; i < INTERVAL_SUBBANDS; i++) begin
      waited = 0;
      while (precoders_finished == finished) begin
        tick();
        waited++;
        if (waited > TURNAROUND_LIMIT) begin
          fail($sformatf("lane interval: precoder %0d of tag %0d not sent after %0d cycles", i, tag, waited));
          return;
        end
      end
      finished = precoders_finished;
      if (previous >= 0) begin
        interval = last_precoder_cycle - previous;
        if (interval > worst) begin
          worst = interval;
        end
      end
      previous = last_precoder_cycle;
    end

    $display("FIGURE lane_interval_cycles %0d", worst);
    if (worst > LANE_INTERVAL_MAX) begin
      fail($sformatf("one lane sent precoders %0d cycles apart under full load, over %0d", worst, LANE_INTERVAL_MAX));
    end
  endtask

  task automatic test_skew_tags();
    start_up(0);

    for (int i = 0; i < SUBBANDS; i++) begin
      send_subband(4 * i, i);
    end
    measure_turnaround("turnaround_stride4_cycles");

    for (int i = 0; i < SUBBANDS; i++) begin
      send_subband(2 * i + 1, SUBBANDS - 1 - i);
    end
    measure_turnaround("turnaround_stride2_cycles");

    // sixteen tags of one residue after another
    for (int i = 0; i < SUBBANDS; i++) begin
      send_subband(4 * (i % 16) + i / 16, (i * 5) % SUBBANDS);
    end
    measure_turnaround("turnaround_grouped_cycles");

    // one tag throughout, so one lane takes every subband back to back
    check_lane_interval(200);

    wait_idle(1000, "skew_tags");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // bank_swap
  // ---------------------------------------------------------------------------
  task automatic check_lane_drops(string what);
    int total;
    read_drops(total);
    for (int lane = 0; lane < 4; lane++) begin
      if (drops_lane[lane] != choice_drops[lane]) begin
        fail($sformatf("%s: DROPS %0d %0d %0d %0d, expected %0d %0d %0d %0d", what, drops_lane[0], drops_lane[1],
                       drops_lane[2], drops_lane[3], choice_drops[0], choice_drops[1], choice_drops[2], choice_drops[3]));
        return;
      end
    end
  endtask

  task automatic check_lane_busy(string what);
    logic [31:0] status;
    read_value(ADDR_STATUS, status);
    if (status[3:0] != choice_busy()) begin
      fail($sformatf("%s: STATUS lane busy %b, expected %b", what, status[3:0], choice_busy()));
    end
  endtask

  // Partial subbands land in lanes with a pending tag of their own and in
  // the least loaded lane, so each lane ends with a different drop count.
  task automatic drop_lanes();
    void'(planned_subband(80, 32));
    void'(planned_subband(81, 33));
    void'(planned_subband(82, 34));
    void'(planned_partial(83, 35, 3));
    void'(planned_partial(81, 36, 17));
    void'(planned_partial(80, 37, 9));
    void'(planned_partial(81, 38, 1));
    void'(planned_partial(80, 39, 30));
    void'(planned_partial(81, 40, 31));
    void'(planned_subband(84, 41));
    wait_estimates_taken(800, "partial subbands");
    ticks(40);
    check_lane_busy("partial subbands");
    check_lane_drops("partial subbands");
    wait_idle(15000, "partial subbands");
    choice_idle();

    // an abort at every beat position
    for (int length = 1; length < BEATS; length++) begin
      void'(planned_partial(90 + length % 2, 42 + length % 8, length));
    end
    void'(planned_subband(92, 50));
    wait_idle(8000, "abort sweep");
    choice_idle();
    check_lane_drops("abort sweep");
  endtask

  // A tag still pending in a loaded lane follows it there, behind the
  // subbands already queued, while other lanes stand empty.
  task automatic pending_lane();
    int first;
    int lane;
    first = planned_subband(70, 51);
    void'(planned_subband(70, 52));
    void'(planned_subband(70, 53));
    void'(planned_subband(71, 54));
    lane = planned_subband(70, 55);
    if (lane != first) begin
      fail("lane choice model sent a pending tag elsewhere");
    end
    void'(planned_subband(72, 56));
    wait_estimates_taken(800, "pending tag");
    ticks(40);
    check_lane_busy("pending tag");
    wait_idle(15000, "pending tag");
    choice_idle();
  endtask

  // Each round gives every lane one more subband, so the rounds walk every
  // position of the pending tag lists. A repeated tag and a new tag, both
  // cut short, probe the lists while each lane holds one subband.
  task automatic list_positions();
    int tag;
    for (int round = 0; round < 17; round++) begin
      tag = 100 + 5 * round;
      for (int k = 0; k < 4; k++) begin
        void'(planned_subband(tag + k, (4 * round + k) % SUBBANDS));
      end
      void'(planned_partial(tag + round % 4, 60, 1 + round));
      void'(planned_partial(tag + 4, 61, 2));
      wait_estimates_taken(800, "list positions");
      check_lane_busy($sformatf("list positions, round %0d", round));
      wait_idle(6000, "list positions");
      choice_idle();
    end
    void'(planned_subband(99, 62));
    wait_idle(6000, "list positions");
    choice_idle();
    check_lane_drops("list positions");
  endtask

  task automatic test_bank_swap();
    int          drops_before;
    int          drops_after;
    int          lanes_before [4];
    int          changed;
    logic [31:0] status;
    start_up(0);

    drop_lanes();
    pending_lane();
    list_positions();

    // One tag keeps every subband in one lane. Each pause lasts until the
    // precoders of the compute bank have left, so the bank empties while the
    // writer is inside a subband.
    send_subband(40, 0);
    send_subband(40, 1);
    send_paused(40, 2, 31, 1, 24);
    send_subband(40, 3);
    send_paused(40, 4, 1, 3, 24);
    send_paused(40, 5, 16, 5, 24);
    wait_idle(40000, "pauses at bank swaps");

    // one lane busy with one subband
    send_subband(41, 6);
    wait_estimates_taken(200, "single subband");
    ticks(100);
    read_value(ADDR_STATUS, status);
    if ($countones(status[3:0]) != 1 || status[4]) begin
      fail($sformatf("STATUS %b with one subband in one lane", status[4:0]));
    end
    wait_idle(8000, "single subband");
    check_status(5'b0);

    // truncated subband, then a good one into the same lane
    read_drops(drops_before);
    lanes_before = drops_lane;
    send_subband(50, 10);
    send_partial(50, 11, 20);
    send_subband(51, 12);
    send_subband(50, 13);
    wait_idle(15000, "truncated then good");
    read_drops(drops_after);
    if (drops_after != drops_before + 1) begin
      fail($sformatf("DROPS total went from %0d to %0d over one truncated subband", drops_before, drops_after));
    end

    // from idle, tag 5 stops after 10 beats, tag 6 follows, tag 5 again in full
    precoder_deadline = 3200;
    drops_before      = drops_after;
    lanes_before = drops_lane;
    send_partial(5, 20, 10);
    send_subband(6, 21);
    send_subband(5, 22);
    wait_idle(15000, "case 1");
    read_drops(drops_after);
    changed = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (drops_lane[lane] == lanes_before[lane] + 1) begin
        changed++;
      end else if (drops_lane[lane] != lanes_before[lane]) begin
        changed += 10;
      end
    end
    if (drops_after != drops_before + 1 || changed != 1) begin
      fail($sformatf("DROPS after case 1: %0d %0d %0d %0d, before %0d %0d %0d %0d", drops_lane[0], drops_lane[1],
                     drops_lane[2], drops_lane[3], lanes_before[0], lanes_before[1], lanes_before[2], lanes_before[3]));
    end

    // every lane, the one that dropped included, takes its next subband at once
    for (int i = 0; i < 4; i++) begin
      send_subband(7 + i, 23 + i);
    end
    wait_idle(15000, "after case 1");
    precoder_deadline = 0;
    check_counters();

    // complete subbands beside one left open at a swap
    partial_pause();
    partial_turnaround();
    partial_resume();
  endtask

  // ---------------------------------------------------------------------------
  // axi_memory
  // ---------------------------------------------------------------------------
  task automatic write_lambda_strobe(logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : lambda_value[8*b +: 8];
    end
    write_expect(ADDR_LAMBDA, data, strobe, OKAY);
    lambda_value = merged;
    if (lambda_index(merged) >= 0) begin
      lambda_now = lambda_index(merged);
      lambda_event(lambda_now);
    end
    check_lambda();
  endtask

  task automatic test_axi_memory();
    logic [15:0] unmapped [12];
    start_up(1);

    // read back what was loaded, then use it
    for (int k = 0; k < ENTRY_COUNT; k++) begin
      check_entry(k);
    end
    for (int k = 0; k < ROW_COUNT; k++) begin
      check_row(k);
    end
    send_beams(0, 0, 48, GENERAL_REQUESTS);
    wait_idle(2000, "beams on loaded memory");

    // second versions
    load_entry(1, 1);
    load_entry(2, 1);
    for (int k = 0; k < 6; k++) begin
      load_row(k, 1);
    end
    check_entry(1);
    check_entry(2);
    for (int k = 0; k < 6; k++) begin
      check_row(k);
    end
    send_beams(0, 48, 64, GENERAL_REQUESTS);
    wait_idle(2000, "beams on reloaded memory");

    // unmapped addresses
    unmapped = '{16'h000C, 16'h002C, 16'h0030, 16'h0100, 16'h2000, 16'h3FFC,
                 16'h0000, 16'h0000, 16'h8800, 16'hA000, 16'hC000, 16'hFFFC};
    unmapped[6] = entry_address(int'(entry_number(1)), 12);
    unmapped[7] = entry_address(int'(entry_number(0)), 15);
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, SLVERR);
      write_expect(unmapped[i], 32'hA5A5_0000 | 32'(i), 4'hF, SLVERR);
    end
    check_entry(0);
    check_entry(1);
    check_lambda();

    // read-only registers ignore writes
    write_expect(ADDR_ID, 32'h1234_5678, 4'hF, OKAY);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(ADDR_SUBBANDS, 32'h0000_0077, 4'hF, OKAY);
    write_expect(ADDR_BEAMS, 32'h0000_0000, 4'hF, OKAY);
    write_expect(ADDR_DROPS + 16'h4, 32'h0000_0003, 4'hF, OKAY);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    check_counters();

    // a partial strobe inside a staged entry writes nothing
    for (int w = 0; w < ENTRY_WORDS - 1; w++) begin
      write_expect(entry_address(int'(entry_number(2)), w), entry_word(0, 2, w), 4'hF, OKAY);
    end
    write_expect(entry_address(int'(entry_number(2)), 5), 32'hDEAD_BEEF, 4'b0011, SLVERR);
    object_commit_start(2, 0);
    write_expect(entry_address(int'(entry_number(2)), ENTRY_WORDS - 1), entry_word(0, 2, ENTRY_WORDS - 1), 4'hF, OKAY);
    object_commit_end(2);
    check_entry(2);

    // a partial strobe on the last word commits nothing
    for (int w = 0; w < ENTRY_WORDS - 1; w++) begin
      write_expect(entry_address(int'(entry_number(3)), w), entry_word(1, 3, w), 4'hF, OKAY);
    end
    write_expect(entry_address(int'(entry_number(3)), ENTRY_WORDS - 1), entry_word(1, 3, ENTRY_WORDS - 1), 4'b0111, SLVERR);
    check_entry(3);
    object_commit_start(3, 1);
    write_expect(entry_address(int'(entry_number(3)), ENTRY_WORDS - 1), entry_word(1, 3, ENTRY_WORDS - 1), 4'hF, OKAY);
    object_commit_end(3);
    check_entry(3);
    for (int w = 0; w < ROW_WORDS - 1; w++) begin
      write_expect(row_address(row_number(6), w), row_word(1, 6, w), 4'hF, OKAY);
    end
    write_expect(row_address(row_number(6), ROW_WORDS - 1), row_word(1, 6, ROW_WORDS - 1), 4'b1110, SLVERR);
    check_row(6);
    send_beams(0, 112, 64, GENERAL_REQUESTS);
    wait_idle(2000, "beams after strobe tests");

    // LAMBDA honours byte strobes
    write_lambda_strobe(32'h0400_FFFF, 4'b1100);
    write_lambda_strobe(32'h0000_00AB, 4'b0001);
    write_lambda_strobe(32'h1234_5600, 4'b0010);
    write_lambda_strobe(lambda_table[2], 4'hF);
    send_subband(3, 7);
    wait_idle(8000, "subband after LAMBDA strobes");
    check_counters();
    check_status(5'b0);
  endtask

  // ---------------------------------------------------------------------------
  // beam_rewrite
  // ---------------------------------------------------------------------------
  task automatic test_beam_rewrite();
    start_up(1);

    // one request a cycle for entry 1 on rows 0..3
    beam_gap = 0;
    send_beams(GENERAL_REQUESTS, 0, 4000, REQUEST_COUNT - GENERAL_REQUESTS);
    ticks(40);

    load_entry(1, 1);
    check_entry(1);
    load_row(1, 1);
    load_row(2, 1);
    check_row(1);
    check_row(2);
    load_entry(1, 0);
    load_row(0, 1);
    load_row(3, 1);
    load_row(1, 0);
    check_entry(1);
    for (int k = 0; k < 4; k++) begin
      check_row(k);
    end
    load_entry(1, 1);
    ticks(60);

    stop_beams();
    wait_idle(2000, "beam_rewrite");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // axi_parity
  // ---------------------------------------------------------------------------
  task automatic write_and_read(logic [15:0] write_address, logic [31:0] data, logic [15:0] read_address,
                                logic [31:0] expected);
    bit write_done;
    bit read_done;
    bit address_done;
    bit data_done;
    bit read_taken;
    aclk_align();
    s_axi_awaddr  = write_address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_araddr  = read_address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    write_done   = 1'b0;
    read_done    = 1'b0;
    address_done = 1'b0;
    data_done    = 1'b0;
    read_taken   = 1'b0;
    for (int waited = 0; waited < 200 && !(write_done && read_done); waited++) begin
      atick();
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
      end
      if (ar_fire) begin
        s_axi_arvalid = 1'b0;
      end
      if (b_fire) begin
        write_done = 1'b1;
        if (b_seen !== OKAY) begin
          fail($sformatf("write to %h beside a read: response %b", write_address, b_seen));
        end
      end
      if (r_fire) begin
        read_done = 1'b1;
        if (!write_done) begin
          fail("read answered before the write requested with it");
        end
        if (r_seen_resp !== OKAY || r_seen_data !== expected) begin
          fail($sformatf("read of %h beside a write: %h response %b, expected %h", read_address, r_seen_data, r_seen_resp, expected));
        end
      end
    end
    if (!(write_done && read_done)) begin
      fail("write and read requested together were not both answered");
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic random_access(bit with_lambda);
    int k;
    int w;
    k = random_below(ENTRY_COUNT);
    w = random_below(ENTRY_WORDS);
    bready_delay = random_below(3);
    rready_delay = random_below(3);
    case (random_below(with_lambda ? 10 : 9))
      0: read_expect(ADDR_ID, ID_VALUE, OKAY);
      1: check_lambda();
      2: read_expect(entry_address(int'(entry_number(k)), w), current_entry_word(k, w), OKAY);
      3: begin
        k = random_below(ROW_COUNT);
        read_expect(row_address(row_number(k), w % ROW_WORDS), row_word(object_now[ENTRY_COUNT + k], k, w % ROW_WORDS), OKAY);
      end
      4: write_expect(ADDR_LAMBDA, lambda_value, 4'hF, OKAY);
      5: write_expect(row_address(62, w % (ROW_WORDS - 1)), random_word(), 4'hF, OKAY);
      6: read_expect(ADDR_DROPS + 16'(4 * random_below(4)), 32'h0, OKAY);
      7: read_expect(16'h0040 + 16'(4 * w), 32'h0, SLVERR);
      8: write_and_read(row_address(61, w % (ROW_WORDS - 1)), random_word(), entry_address(int'(entry_number(k)), w),
                        current_entry_word(k, w));
      default: write_lambda(random_below(LAMBDA_COUNT));
    endcase
    bready_delay = 0;
    rready_delay = 0;
  endtask

  task automatic test_axi_parity();
    start_up(1);

    // beam reads keep the analog macros busy against every memory access
    beam_gap = 0;
    send_beams(0, 0, 4000, GENERAL_REQUESTS);
    axi_random = 1;
    for (int i = 0; i < 240; i++) begin
      random_access(1'b0);
    end
    axi_random = 0;
    stop_beams();
    wait_idle(2000, "axi_parity");
    read_expect(ADDR_BEAMS, 32'(expected_beams), OKAY);
  endtask

  // ---------------------------------------------------------------------------
  // reset_clk
  // ---------------------------------------------------------------------------
  task automatic held_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit         discarded;
    axi_write(address, data, 4'hF, response, discarded);
    if (discarded || response !== OKAY) begin
      fail($sformatf("held write to %h: response %b%s, expected the OKAY already presented", address, response,
                     discarded ? ", discarded" : ""));
    end
  endtask

  task automatic held_read(logic [15:0] address, logic [31:0] expected);
    read_expect(address, expected, OKAY);
  endtask

  task automatic test_reset_clk();
    logic [31:0] data;
    logic [1:0]  response;
    bit          discarded;
    logic [31:0] pattern [ROW_WORDS];
    start_up(1);

    // programmed lambda in use
    write_lambda(2);
    send_subband(1, 3);
    wait_idle(8000, "programmed lambda");

    // rst_n alone in mid-traffic
    beam_gap = 2;
    send_beams(0, 0, 60, GENERAL_REQUESTS);
    for (int i = 0; i < 4; i++) begin
      send_subband(2 + i, 4 + i);
    end
    ticks(100 + random_below(40));
    #(period_ns * 0.37);
    pulse_clk_reset(2 * CLK_RESET_CYCLES);

    // traffic from the first cycle after
    send_subband(10, 8);
    send_subband(11, 9);
    send_beams(0, 60, 12, GENERAL_REQUESTS);
    read_expect(ADDR_LAMBDA, LAMBDA_RESET, OKAY);
    wait_idle(15000, "after rst_n alone");
    check_counters();

    // rst_n alone during a codebook read, across its transfer
    for (int offset = 0; offset < 14; offset++) begin
      logic [15:0] address;
      address = entry_address(int'(entry_number(0)), offset % ENTRY_WORDS);
      aclk_align();
      fork
        axi_read(address, data, response, discarded);
        begin
          #(period_ns * (offset + 0.1 * random_below(10)));
          pulse_clk_reset(CLK_RESET_CYCLES);
        end
      join
      judge_caught_read(address, current_entry_word(0, offset % ENTRY_WORDS), data, response, discarded, 1'b0);
      read_expect(entry_address(int'(entry_number(2)), offset % ENTRY_WORDS), current_entry_word(2, offset % ENTRY_WORDS), OKAY);
    end

    // rst_n alone during the committing write of a spare row
    for (int offset = 0; offset < 14; offset++) begin
      for (int w = 0; w < ROW_WORDS; w++) begin
        pattern[w] = random_word();
      end
      for (int w = 0; w < ROW_WORDS - 1; w++) begin
        write_expect(row_address(60, w), pattern[w], 4'hF, OKAY);
      end
      aclk_align();
      fork
        axi_write(row_address(60, ROW_WORDS - 1), pattern[ROW_WORDS - 1], 4'hF, response, discarded);
        begin
          #(period_ns * (offset + 0.1 * random_below(10)));
          pulse_clk_reset(CLK_RESET_CYCLES);
        end
      join
      judge_caught_write(row_address(60, ROW_WORDS - 1), response, discarded, 1'b0);
      if (!discarded && response === OKAY) begin
        for (int w = 0; w < ROW_WORDS; w++) begin
          read_expect(row_address(60, w), pattern[w], OKAY);
        end
      end
    end

    // a presented OKAY waits through rst_n alone
    bready_hold = 1'b1;
    fork
      held_write(ADDR_LAMBDA, lambda_table[1]);
      begin
        wait_response(1'b1, 200);
        ticks(3);
        pulse_clk_reset(CLK_RESET_CYCLES + 4);
        ticks(24);
        bready_hold = 1'b0;
      end
    join
    check_lambda();

    rready_hold = 1'b1;
    fork
      held_read(entry_address(int'(entry_number(3)), 4), current_entry_word(3, 4));
      begin
        wait_response(1'b0, 200);
        ticks(1);
        pulse_clk_reset(CLK_RESET_CYCLES);
        ticks(30);
        rready_hold = 1'b0;
      end
    join

    // rst_n alone brings back the reset lambda
    write_lambda(1);
    check_lambda();
    #(period_ns * 0.61);
    pulse_clk_reset(CLK_RESET_CYCLES);
    read_expect(ADDR_LAMBDA, LAMBDA_RESET, OKAY);
    send_subband(20, 30);
    send_subband(21, 31);
    wait_idle(15000, "reset lambda");
    check_counters();
    check_status(5'b0);

    // After rst_n alone the merge waits for a lane with a precoder ready
    // (Specification, sections 3.3 and 8). The first subband is cut short
    // by a tag change, so lane 0 stays empty, and the next one, in lane 1,
    // must leave on its own.
    first_lane_empty();
  endtask

  task automatic first_lane_empty();
    int lane_cut;
    int lane_full;
    pulse_clk_reset(CLK_RESET_CYCLES);
    precoder_deadline = 3200;
    lane_cut  = planned_partial(24, 40, 10);
    lane_full = planned_subband(25, 41);
    if (lane_cut != 0 || lane_full != 1) begin
      fail($sformatf("first_lane_empty: lane choice model gave lanes %0d and %0d, not 0 and 1", lane_cut, lane_full));
    end
    wait_estimates_taken(800, "first_lane_empty");
    ticks(40);
    check_lane_busy("first_lane_empty");
    check_lane_drops("first_lane_empty");
    wait_idle(8000, "first_lane_empty: precoder of lane 1 with lane 0 empty since rst_n");
    precoder_deadline = 0;
    choice_idle();
    check_counters();
    check_status(5'b0);
  endtask

  task automatic test_first_lane_empty();
    start_up(0);
    first_lane_empty();
  endtask

  // ---------------------------------------------------------------------------
  // reset_aclk
  // ---------------------------------------------------------------------------
  task automatic test_reset_aclk();
    logic [31:0] data;
    logic [1:0]  response;
    bit          discarded;
    start_up(1);

    write_lambda(2);
    beam_gap = 3;
    send_beams(0, 0, 400, GENERAL_REQUESTS);
    for (int i = 0; i < 4; i++) begin
      send_subband(10 + i, 12 + i);
    end
    wait_estimates_taken(400, "subbands before aresetn");
    ticks(150);

    // codebook read inside the clk domain
    fork
      axi_read(entry_address(int'(entry_number(0)), 3), data, response, discarded);
      begin
        #(period_ns * 5.3);
        pulse_aclk_reset(ARESET_CYCLES);
      end
    join
    judge_caught_read(entry_address(int'(entry_number(0)), 3), current_entry_word(0, 3), data, response, discarded, 1'b1);
    read_expect(entry_address(int'(entry_number(0)), 7), current_entry_word(0, 7), OKAY);

    // lambda survives aresetn
    check_lambda();
    wait_precoders(15000, "lane work across aresetn");
    send_subband(14, 16);
    send_subband(15, 17);
    wait_precoders(15000, "subbands after aresetn");

    // across the transfer of a read and of a write
    for (int offset = 0; offset < 14; offset++) begin
      logic [15:0] address;
      address = entry_address(int'(entry_number(1)), offset % ENTRY_WORDS);
      aclk_align();
      fork
        axi_read(address, data, response, discarded);
        begin
          #(period_ns * (offset + 0.1 * random_below(10)));
          pulse_aclk_reset(ARESET_CYCLES);
        end
      join
      judge_caught_read(address, current_entry_word(1, offset % ENTRY_WORDS), data, response, discarded, 1'b1);
      read_expect(entry_address(int'(entry_number(2)), offset % ENTRY_WORDS), current_entry_word(2, offset % ENTRY_WORDS), OKAY);

      aclk_align();
      fork
        axi_write(row_address(59, offset % ROW_WORDS), random_word(), 4'hF, response, discarded);
        begin
          #(period_ns * (offset + 0.1 * random_below(10)));
          pulse_aclk_reset(ARESET_CYCLES);
        end
      join
      judge_caught_write(row_address(59, offset % ROW_WORDS), response, discarded, 1'b1);
      check_lambda();
    end

    stop_beams();
    wait_idle(10000, "reset_aclk");
    check_counters();
    check_status(5'b0);
  endtask

  // ---------------------------------------------------------------------------
  // reset_min
  // ---------------------------------------------------------------------------
  task automatic test_reset_min();
    logic [31:0] data;
    logic [1:0]  response;
    bit          discarded;
    int          latency;
    int          tag;
    start_up(1);

    // length of one codebook read, in clk cycles
    read_expect(entry_address(int'(entry_number(0)), 0), current_entry_word(0, 0), OKAY);
    latency = int'(read_answer_cycle - read_issue_cycle) + 2;
    $display("codebook read: %0d clk cycles from arvalid to the response taken", latency - 2);
    if (latency < 8 || latency > 40) begin
      latency = 16;
    end

    tag = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= latency; offset++) begin
        logic [15:0] address;
        int          k;
        int          w;
        int          operation;

        // random state
        pc_ready_percent = 30 + random_below(71);
        if (random_below(2) == 0) begin
          send_subband(tag % 256, random_below(SUBBANDS));
          tag++;
        end
        send_beams(0, random_below(GENERAL_REQUESTS), 1 + random_below(3), GENERAL_REQUESTS);
        ticks(random_below(40));

        // an access in flight, a reset somewhere in it
        k = random_below(ENTRY_COUNT);
        w = random_below(ENTRY_WORDS);
        operation = random_below(3);
        address = operation == 0 ? entry_address(int'(entry_number(k)), w) :
                  operation == 1 ? ADDR_LAMBDA : row_address(58, w % ROW_WORDS);
        aclk_align();
        fork
          if (operation == 0) begin
            axi_read(address, data, response, discarded);
          end else begin
            axi_write(address, operation == 1 ? lambda_value : random_word(), 4'hF, response, discarded);
          end
          begin
            #(period_ns * (offset + 0.001 * random_below(1000)));
            case (kind)
              0: pulse_clk_reset(CLK_RESET_CYCLES);
              1: pulse_aclk_reset(ARESET_CYCLES);
              default: pulse_both_resets(CLK_RESET_CYCLES);
            endcase
          end
        join
        if (operation == 0) begin
          judge_caught_read(address, current_entry_word(k, w), data, response, discarded, kind != 0);
        end else begin
          judge_caught_write(address, response, discarded, kind != 0);
        end

        // the first cycle after
        if (kind != 1) begin
          send_subband(tag % 256, random_below(SUBBANDS));
          tag++;
          send_beams(0, random_below(GENERAL_REQUESTS), 2, GENERAL_REQUESTS);
        end
        read_expect(entry_address(int'(entry_number(3)), w), current_entry_word(3, w), OKAY);
        check_lambda();
      end

      pc_ready_percent = 100;
      wait_idle(40000, "after a reset sweep");
      for (int i = 0; i < 4; i++) begin
        send_subband(tag % 256, random_below(SUBBANDS));
        tag++;
      end
      send_beams(0, random_below(GENERAL_REQUESTS), 8, GENERAL_REQUESTS);
      wait_idle(20000, "after a reset sweep");
      check_counters();
    end
  endtask

  // ---------------------------------------------------------------------------
  // lambda_change
  // ---------------------------------------------------------------------------
  task automatic test_lambda_change();
    int delays [3];
    start_up(0);
    delays = '{30, 300, 1200};

    // a write during a Gram phase, then subbands that must use it
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) begin
        send_subband(16 * round + i, 8 * round + i);
      end
      wait_estimates_taken(400, "subbands before the write");
      ticks(delays[round]);
      write_lambda((lambda_now + 1) % LAMBDA_COUNT);
      check_lambda();
      for (int i = 4; i < 8; i++) begin
        send_subband(16 * round + i, 8 * round + i);
      end
      wait_idle(20000, "lambda round");
    end

    // a write while every lane has a second subband waiting
    for (int i = 0; i < 8; i++) begin
      send_subband(100 + i, 40 + i);
    end
    wait_estimates_taken(600, "queued subbands");
    ticks(500);
    write_lambda((lambda_now + 2) % LAMBDA_COUNT);
    wait_idle(20000, "queued subbands");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // backpressure
  // ---------------------------------------------------------------------------
  task automatic test_backpressure();
    int taken;
    int left;
    start_up(1);

    // precoders held while every lane fills
    pc_hold = 1'b1;
    for (int i = 0; i < SUBBANDS; i++) begin
      send_subband(i, i);
    end
    for (int i = 0; i < 4; i++) begin
      send_subband(200 + i, i);
    end

    // element words held while requests queue
    elem_hold = 1'b1;
    send_beams(0, 0, 24, GENERAL_REQUESTS);
    ticks(700);
    $display("beam requests taken while elem_ready was low: %0d of 24", 24 - beam_jobs.size());
    elem_hold = 1'b0;
    ticks(2600);

    // the port stays stalled while the banks are full
    left = estimate_jobs.size();
    if (left == 0) begin
      fail("every subband was taken while no precoder could leave");
    end
    taken = jobs_finished;
    ticks(1000);
    if (jobs_finished != taken || estimate_jobs.size() != left) begin
      fail("estimates kept flowing while the banks were full and precoders held");
    end
    $display("subbands waiting at the port with full banks: %0d", left);

    // drain under stalls
    pc_hold = 1'b0;
    pc_ready_percent   = 40;
    elem_ready_percent = 50;
    send_beams(0, 24, 200, GENERAL_REQUESTS);
    for (int i = 0; i < 6; i++) begin
      ticks(300);
      pc_hold = 1'b1;
      ticks(200 + random_below(300));
      pc_hold = 1'b0;
    end
    wait_idle(130000, "backpressure drain");
    pc_ready_percent   = 100;
    elem_ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // mixed
  // ---------------------------------------------------------------------------
  task automatic test_mixed();
    start_up(1);
    estimate_gap_percent = 15;
    pc_ready_percent     = 60;
    elem_ready_percent   = 70;
    beam_gap             = 1 + random_below(6);
    send_beams(0, random_below(GENERAL_REQUESTS), 600, GENERAL_REQUESTS);

    for (int i = 0; i < 24; i++) begin
      int tag;
      tag = random_below(8);
      send_subband(tag, random_below(SUBBANDS));
      if (random_below(3) == 0) begin
        send_subband(tag, random_below(SUBBANDS));
        i++;
      end
    end

    axi_random = 1;
    for (int i = 0; i < 60; i++) begin
      random_access(1'b1);
      ticks(random_below(200));
    end
    axi_random = 0;

    wait_idle(80000, "mixed");
    estimate_gap_percent = 0;
    pc_ready_percent     = 100;
    elem_ready_percent   = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // partial_pause
  // ---------------------------------------------------------------------------
  task automatic wait_departure(int count, longint deadline, output longint departure, output bit late);
    late = 1'b0;
    departure = -1;
    while (precoders_started < count) begin
      if (cycle >= deadline) begin
        late = 1'b1;
        return;
      end
      tick();
    end
    departure = precoder_first;
  endtask

  // Subbands A, B and C share one tag, so one lane takes all three. C stops
  // after 10 beats with no tag change and stays open.
  task automatic partial_pause();
    int     started;
    int     finished;
    longint last_beat;
    longint departure_a;
    longint departure_b;
    bit     late;
    started  = precoders_started;
    finished = jobs_finished;

    send_subband(8'h9B, 3);
    send_subband(8'h9B, 4);
    send_held(8'h9B, 5, 10);

    // A's precoder
    while (jobs_finished == finished) begin
      tick();
    end
    last_beat = last_offer_cycle;
    wait_departure(started + 1, last_beat + TURNAROUND_LIMIT, departure_a, late);
    if (late) begin
      fail($sformatf("partial_pause: precoder of subband A not sent within %0d cycles of its last estimate beat",
                     TURNAROUND_LIMIT));
    end else begin
      $display("partial_pause: precoder A left %0d cycles after its last estimate beat", departure_a - last_beat);

      // B's precoder while C waits at beat 10
      wait_departure(started + 2, departure_a + PRECODER_GAP_MAX, departure_b, late);
      if (late) begin
        fail($sformatf("partial_pause: precoder of subband B not sent within %0d cycles of A's, while subband C waits at beat 10",
                       PRECODER_GAP_MAX));
      end else begin
        $display("partial_pause: precoder B left %0d cycles after A's", departure_b - departure_a);
      end
    end

    // rest of C
    release_held();
    wait_idle(3 * TURNAROUND_LIMIT, "partial_pause");
    check_counters();
    check_status(5'b0);
  endtask

  task automatic test_partial_pause();
    start_up(0);
    partial_pause();
  endtask

  // ---------------------------------------------------------------------------
  // partial_turnaround
  // ---------------------------------------------------------------------------
  // The 65th subband stops after 10 beats right behind the 64th, with a new
  // tag, and stays open while the turnaround of the 64 is measured.
  task automatic partial_turnaround();
    int     finished;
    int     waited;
    longint turnaround;
    finished = precoders_finished;

    for (int i = 0; i < SUBBANDS; i++) begin
      send_subband(i, i);
    end
    send_held(SUBBANDS, 0, 10);

    // 64 subbands in
    waited = 0;
    while (estimate_jobs.size() > 1) begin
      tick();
      waited++;
      if (waited > TURNAROUND_LIMIT) begin
        fail("partial_turnaround: the 64 subbands were not taken");
        finish_run();
      end
    end

    // 64 precoders out
    while (precoders_finished - finished < SUBBANDS && cycle - last_offer_cycle < TURNAROUND_LIMIT) begin
      tick();
    end
    if (precoders_finished - finished < SUBBANDS) begin
      fail($sformatf("partial_turnaround: %0d of %0d precoders not sent %0d cycles after the last estimate beat of the 64th subband, while the 65th waits at beat 10",
                     SUBBANDS - (precoders_finished - finished), SUBBANDS, TURNAROUND_LIMIT));
    end else begin
      turnaround = last_precoder_cycle - last_offer_cycle;
      $display("FIGURE partial_turnaround_cycles %0d", turnaround);
      if (turnaround > TURNAROUND_LIMIT) begin
        fail($sformatf("partial_turnaround: turnaround %0d is over %0d", turnaround, TURNAROUND_LIMIT));
      end
    end

    // rest of the 65th
    release_held();
    wait_idle(TURNAROUND_LIMIT, "partial_turnaround");
    check_counters();
    check_status(5'b0);
  endtask

  task automatic test_partial_turnaround();
    start_up(0);
    partial_turnaround();
  endtask

  // ---------------------------------------------------------------------------
  // partial_resume
  // ---------------------------------------------------------------------------
  // A third subband of one tag trickles in over the cycles in which the lane
  // reads out the first, so the swap finds it open while the source still
  // offers beats, and the copy must end before the next beat is written.
  task automatic partial_resume();
    int     finished;
    longint last_beat;
    finished = jobs_finished;

    send_subband(8'h5A, 6);
    send_subband(8'h5A, 7);
    while (jobs_finished == finished) begin
      tick();
    end
    last_beat = last_offer_cycle;

    while (cycle < last_beat + READ_OUT_CYCLES - 120) begin
      tick();
    end
    estimate_gap_percent = 85;
    send_subband(8'h5A, 8);
    wait_estimates_taken(2000, "partial_resume");
    estimate_gap_percent = 0;
    wait_idle(3 * TURNAROUND_LIMIT, "partial_resume");
    check_counters();
    check_status(5'b0);
  endtask

  task automatic test_partial_resume();
    start_up(0);
    partial_resume();
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  task automatic run_test();
    case (test_name)
      "workload"           : test_workload();
      "skew_tags"          : test_skew_tags();
      "bank_swap"          : test_bank_swap();
      "axi_memory"         : test_axi_memory();
      "beam_rewrite"       : test_beam_rewrite();
      "axi_parity"         : test_axi_parity();
      "reset_clk"          : test_reset_clk();
      "reset_aclk"         : test_reset_aclk();
      "reset_min"          : test_reset_min();
      "lambda_change"      : test_lambda_change();
      "backpressure"       : test_backpressure();
      "mixed"              : test_mixed();
      "partial_pause"      : test_partial_pause();
      "partial_turnaround" : test_partial_turnaround();
      "partial_resume"     : test_partial_resume();
      "first_lane_empty"   : test_first_lane_empty();
      default              : fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // watchdog
  initial begin
    #0.5;
    #(period_ns * 400000.0);
    fail($sformatf("watchdog: test %s still running after 400000 cycles", test_name));
    finish_run();
  end

  initial begin
    #0.5;
    run_test();
    finish_run();
  end

endmodule

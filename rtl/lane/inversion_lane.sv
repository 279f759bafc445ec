// ---------------------------------------------------------------------------
// inversion_lane.sv : zero-forcing precoder lane
// ---------------------------------------------------------------------------
module inversion_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [127:0] est_data,
  input  logic [7:0]   est_tag,
  input  logic         est_abort,

  output logic         pc_valid,
  input  logic         pc_ready,
  output logic [135:0] pc_data,

  input  logic [31:0]  cfg_lambda,
  output logic [15:0]  sts_drops,
  output logic         sts_busy
);

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        rst_q;
  logic [31:0] lambda_q;

  always_ff @(posedge clk) begin
    rst_q    <= rst_n;
    lambda_q <= cfg_lambda;
  end

  // ---------------------------------------------------------------------------
  // Estimates in
  // ---------------------------------------------------------------------------

  logic         write_valid;
  logic [4:0]   write_beat;
  logic [127:0] write_data;
  logic         write_complete;
  logic [7:0]   write_tag;
  logic         writer_idle;
  logic         writer_quiet;
  logic [4:0]   writer_count;
  logic         writer_hold;
  logic [3:0]   fill_free_next;
  logic         writer_busy;

  lane_est_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_q),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_tag        (est_tag),
    .est_abort      (est_abort),
    .write_valid    (write_valid),
    .write_beat     (write_beat),
    .write_data     (write_data),
    .write_complete (write_complete),
    .write_tag      (write_tag),
    .writer_idle    (writer_idle),
    .writer_quiet   (writer_quiet),
    .writer_count   (writer_count),
    .writer_hold    (writer_hold),
    .fill_free_next (fill_free_next),
    .drops          (sts_drops),
    .busy           (writer_busy)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic         available;
  logic [2:0]   start_slot;
  logic [7:0]   start_tag;
  logic         start;
  logic         bank_read_valid;
  logic [7:0]   bank_read_addr;
  logic         bank_read_last;
  logic [127:0] bank_read_data;
  logic         banks_busy;

  lane_banks u_banks (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_beat     (write_beat),
    .write_data     (write_data),
    .write_complete (write_complete),
    .write_tag      (write_tag),
    .writer_idle    (writer_idle),
    .writer_quiet   (writer_quiet),
    .writer_count   (writer_count),
    .writer_hold    (writer_hold),
    .fill_free_next (fill_free_next),
    .available      (available),
    .start_slot     (start_slot),
    .start_tag      (start_tag),
    .start          (start),
    .read_valid     (bank_read_valid),
    .read_addr      (bank_read_addr),
    .read_last      (bank_read_last),
    .read_data      (bank_read_data),
    .busy           (banks_busy)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic        issue;
  logic [1:0]  issue_kind;
  logic [1:0]  issue_a_source;
  logic [35:0] issue_a_select;
  logic [2:0]  issue_a_word;
  logic [1:0]  issue_a_sample;
  logic        issue_a_conj;
  logic [1:0]  issue_b_source;
  logic [35:0] issue_b_select;
  logic [2:0]  issue_b_word;
  logic [1:0]  issue_b_sample;
  logic        issue_b_conj;
  logic        issue_negate;
  logic        issue_first;
  logic        issue_lambda;
  logic        issue_last;
  logic [2:0]  issue_target;
  logic [5:0]  issue_dest;
  logic [2:0]  issue_shift;
  logic [2:0]  issue_column;
  logic        fetch_issue;
  logic        fetch_first_valid;
  logic [4:0]  fetch_first_addr;
  logic [2:0]  fetch_first_dest;
  logic        fetch_second_valid;
  logic [4:0]  fetch_second_addr;
  logic [2:0]  fetch_second_dest;
  logic        fetch_last;
  logic [2:0]  slot;
  logic        release_valid;
  logic [5:0]  release_entry;
  logic        pivot_release_valid;
  logic [2:0]  pivot_release_column;
  logic        done_valid;
  logic [2:0]  done_target;
  logic [2:0]  done_column;
  logic [39:0] done_value;
  logic [4:0]  linv_exponent;
  logic [31:0] lambda;
  logic [5:0]  gram_shift;
  logic [5:0]  ginv_shift;
  logic [5:0]  precoder_shift;
  logic        credit_empty;
  logic        claim;
  logic [7:0]  out_tag;
  logic        sequencer_busy;

  lane_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_q),
    .available            (available),
    .start_slot           (start_slot),
    .start_tag            (start_tag),
    .start                (start),
    .cfg_lambda           (lambda_q),
    .issue                (issue),
    .issue_kind           (issue_kind),
    .issue_a_source       (issue_a_source),
    .issue_a_select       (issue_a_select),
    .issue_a_word         (issue_a_word),
    .issue_a_sample       (issue_a_sample),
    .issue_a_conj         (issue_a_conj),
    .issue_b_source       (issue_b_source),
    .issue_b_select       (issue_b_select),
    .issue_b_word         (issue_b_word),
    .issue_b_sample       (issue_b_sample),
    .issue_b_conj         (issue_b_conj),
    .issue_negate         (issue_negate),
    .issue_first          (issue_first),
    .issue_lambda         (issue_lambda),
    .issue_last           (issue_last),
    .issue_target         (issue_target),
    .issue_dest           (issue_dest),
    .issue_shift          (issue_shift),
    .issue_column         (issue_column),
    .fetch_issue          (fetch_issue),
    .fetch_first_valid    (fetch_first_valid),
    .fetch_first_addr     (fetch_first_addr),
    .fetch_first_dest     (fetch_first_dest),
    .fetch_second_valid   (fetch_second_valid),
    .fetch_second_addr    (fetch_second_addr),
    .fetch_second_dest    (fetch_second_dest),
    .fetch_last           (fetch_last),
    .slot                 (slot),
    .release_valid        (release_valid),
    .release_entry        (release_entry),
    .pivot_release_valid  (pivot_release_valid),
    .pivot_release_column (pivot_release_column),
    .done_valid           (done_valid),
    .done_target          (done_target),
    .done_value           (done_value),
    .linv_exponent        (linv_exponent),
    .lambda               (lambda),
    .gram_shift           (gram_shift),
    .ginv_shift           (ginv_shift),
    .precoder_shift       (precoder_shift),
    .credit_empty         (credit_empty),
    .claim                (claim),
    .out_tag              (out_tag),
    .busy                 (sequencer_busy)
  );

  // ---------------------------------------------------------------------------
  // Operand fetch
  // ---------------------------------------------------------------------------

  logic [31:0] h_a_select;
  logic [31:0] h_a_data;
  logic [31:0] h_b_select;
  logic [31:0] h_b_data;
  logic        fetch_busy;

  lane_operand_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .issue        (fetch_issue),
    .first_valid  (fetch_first_valid),
    .first_addr   (fetch_first_addr),
    .first_dest   (fetch_first_dest),
    .second_valid (fetch_second_valid),
    .second_addr  (fetch_second_addr),
    .second_dest  (fetch_second_dest),
    .last_read    (fetch_last),
    .slot         (slot),
    .read_valid   (bank_read_valid),
    .read_addr    (bank_read_addr),
    .read_last    (bank_read_last),
    .read_data    (bank_read_data),
    .a_select     (h_a_select),
    .a_data       (h_a_data),
    .b_select     (h_b_select),
    .b_data       (h_b_data),
    .busy         (fetch_busy)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic [35:0] rf_a_select;
  logic [31:0] rf_a_data;
  logic [35:0] rf_b_select;
  logic [31:0] rf_b_data;
  logic        wb_valid;
  logic [5:0]  wb_addr;
  logic [31:0] wb_data;

  lane_regfile u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_a_select (rf_a_select),
    .read_a_data   (rf_a_data),
    .read_b_select (rf_b_select),
    .read_b_data   (rf_b_data),
    .write_valid   (wb_valid),
    .write_addr    (wb_addr),
    .write_data    (wb_data)
  );

  // ---------------------------------------------------------------------------
  // Reciprocal square root
  // ---------------------------------------------------------------------------

  logic [2:0]  pivot_column;
  logic [15:0] pivot_mantissa;
  logic [31:0] pivot_exponents;
  logic        rsqrt_busy;

  lane_rsqrt u_rsqrt (
    .clk            (clk),
    .rst_n          (rst_q),
    .start          (done_valid && done_target == 3'd3),
    .start_column   (done_column),
    .start_value    (done_value),
    .release_valid  (pivot_release_valid),
    .release_column (pivot_release_column),
    .read_column    (pivot_column),
    .read_mantissa  (pivot_mantissa),
    .exponents      (pivot_exponents),
    .linv_exponent  (linv_exponent),
    .busy           (rsqrt_busy)
  );

  // ---------------------------------------------------------------------------
  // Multiply-accumulate unit
  // ---------------------------------------------------------------------------

  logic        out_valid;
  logic [31:0] out_data;
  logic        cmac_busy;

  lane_cmac u_cmac (
    .clk             (clk),
    .rst_n           (rst_q),
    .issue           (issue),
    .issue_kind      (issue_kind),
    .issue_a_source  (issue_a_source),
    .issue_a_select  (issue_a_select),
    .issue_a_word    (issue_a_word),
    .issue_a_sample  (issue_a_sample),
    .issue_a_conj    (issue_a_conj),
    .issue_b_source  (issue_b_source),
    .issue_b_select  (issue_b_select),
    .issue_b_word    (issue_b_word),
    .issue_b_sample  (issue_b_sample),
    .issue_b_conj    (issue_b_conj),
    .issue_negate    (issue_negate),
    .issue_first     (issue_first),
    .issue_lambda    (issue_lambda),
    .issue_last      (issue_last),
    .issue_target    (issue_target),
    .issue_dest      (issue_dest),
    .issue_shift     (issue_shift),
    .issue_column    (issue_column),
    .rf_a_select     (rf_a_select),
    .rf_b_select     (rf_b_select),
    .rf_a_data       (rf_a_data),
    .rf_b_data       (rf_b_data),
    .h_a_select      (h_a_select),
    .h_b_select      (h_b_select),
    .h_a_data        (h_a_data),
    .h_b_data        (h_b_data),
    .pivot_column    (pivot_column),
    .pivot_mantissa  (pivot_mantissa),
    .lambda          (lambda),
    .gram_shift      (gram_shift),
    .ginv_shift      (ginv_shift),
    .precoder_shift  (precoder_shift),
    .linv_exponent   (linv_exponent),
    .pivot_exponents (pivot_exponents),
    .done_valid      (done_valid),
    .done_target     (done_target),
    .done_column     (done_column),
    .done_value      (done_value),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .wb_valid        (wb_valid),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .busy            (cmac_busy)
  );

  // ---------------------------------------------------------------------------
  // Precoders out
  // ---------------------------------------------------------------------------

  logic output_busy;

  lane_output u_output (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .result_valid (out_valid),
    .result_data  (out_data),
    .result_tag   (out_tag),
    .claim        (claim),
    .credit_empty (credit_empty),
    .pc_valid     (pc_valid),
    .pc_ready     (pc_ready),
    .pc_data      (pc_data),
    .busy         (output_busy)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= writer_busy || banks_busy || sequencer_busy || fetch_busy || rsqrt_busy
                  || cmac_busy || output_busy;
    end
  end

endmodule

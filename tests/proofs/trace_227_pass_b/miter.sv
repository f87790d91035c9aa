// Miter of psel_trace and its mutant, the counts of pass A also counting in pass B
module miter (
  input wire clk,
  input wire rst,
  input wire first_beat,
  input wire load_done,
  input wire frame_error,
  input wire fixed_pass_a,
  input wire search_clear_done,
  input wire search_done,
  input wire cost_done,
  input wire tok_idle,
  input wire hist_clear_done,
  input wire hist_done,
  input wire choice_grant,
  input wire [63:0] choice_rdata,
  input wire [127:0] cand_rdata,
  input wire [63:0] seg_hist_rd_data,
  input wire [63:0] page_hist_rd_data,
  input wire tok_ready_in,
  input wire scan_en
);

  // Trace outputs of both copies
  wire original_trace_done;
  wire original_choice_ce;
  wire [5:0] original_choice_addr;
  wire original_cand_ce;
  wire [7:0] original_cand_addr;
  wire original_seg_hist_rd_en;
  wire [5:0] original_seg_hist_rd_addr;
  wire original_seg_hist_wr_en;
  wire [5:0] original_seg_hist_wr_addr;
  wire [63:0] original_seg_hist_wr_data;
  wire original_page_hist_rd_en;
  wire [6:0] original_page_hist_rd_addr;
  wire original_page_hist_wr_en;
  wire [6:0] original_page_hist_wr_addr;
  wire [63:0] original_page_hist_wr_data;
  wire original_tok_valid_out;
  wire [31:0] original_tok_data_out;
  wire original_tok_last_out;
  wire original_page_token;
  wire [9:0] original_seg_tokens;
  wire [9:0] original_seg_matches;
  wire mutant_trace_done;
  wire mutant_choice_ce;
  wire [5:0] mutant_choice_addr;
  wire mutant_cand_ce;
  wire [7:0] mutant_cand_addr;
  wire mutant_seg_hist_rd_en;
  wire [5:0] mutant_seg_hist_rd_addr;
  wire mutant_seg_hist_wr_en;
  wire [5:0] mutant_seg_hist_wr_addr;
  wire [63:0] mutant_seg_hist_wr_data;
  wire mutant_page_hist_rd_en;
  wire [6:0] mutant_page_hist_rd_addr;
  wire mutant_page_hist_wr_en;
  wire [6:0] mutant_page_hist_wr_addr;
  wire [63:0] mutant_page_hist_wr_data;
  wire mutant_tok_valid_out;
  wire [31:0] mutant_tok_data_out;
  wire mutant_tok_last_out;
  wire mutant_page_token;
  wire [9:0] mutant_seg_tokens;
  wire [9:0] mutant_seg_matches;

  // Sequencer
  wire load_enable;
  wire clear_start;
  wire fixed_load;
  wire search_start;
  wire [2:0] search_seg;
  wire cost_start;
  wire cost_buffer;
  wire trace_start;
  wire trace_pass;
  wire trace_buffer;
  wire trace_first_seg;
  wire trace_last_seg;
  wire est_start;
  wire hist_start;
  wire busy;
  wire loading;
  wire [2:0] segment;
  wire page_done;
  wire lengths_clear_done;
  wire est_done;

  psel_seq sequencer (
    .clk                (clk),
    .rst                (rst),
    .load_enable        (load_enable),
    .first_beat         (first_beat),
    .load_done          (load_done),
    .frame_error        (frame_error),
    .clear_start        (clear_start),
    .fixed_pass_a       (fixed_pass_a),
    .fixed_load         (fixed_load),
    .search_clear_done  (search_clear_done),
    .lengths_clear_done (lengths_clear_done),
    .hist_clear_done    (hist_clear_done),
    .search_start       (search_start),
    .search_seg         (search_seg),
    .search_done        (search_done),
    .cost_start         (cost_start),
    .cost_buffer        (cost_buffer),
    .cost_done          (cost_done),
    .trace_start        (trace_start),
    .trace_pass         (trace_pass),
    .trace_buffer       (trace_buffer),
    .trace_first_seg    (trace_first_seg),
    .trace_last_seg     (trace_last_seg),
    .trace_done         (original_trace_done),
    .est_start          (est_start),
    .est_done           (est_done),
    .tok_idle           (tok_idle),
    .hist_start         (hist_start),
    .hist_done          (hist_done),
    .busy               (busy),
    .loading            (loading),
    .segment            (segment),
    .page_done          (page_done)
  );

  psel_trace original (
    .clk               (clk),
    .rst               (rst),
    .trace_start       (trace_start),
    .trace_pass        (trace_pass),
    .trace_first_seg   (trace_first_seg),
    .trace_last_seg    (trace_last_seg),
    .trace_done        (original_trace_done),
    .choice_ce         (original_choice_ce),
    .choice_addr       (original_choice_addr),
    .choice_grant      (choice_grant),
    .choice_rdata      (choice_rdata),
    .cand_ce           (original_cand_ce),
    .cand_addr         (original_cand_addr),
    .cand_rdata        (cand_rdata),
    .seg_hist_rd_en    (original_seg_hist_rd_en),
    .seg_hist_rd_addr  (original_seg_hist_rd_addr),
    .seg_hist_rd_data  (seg_hist_rd_data),
    .seg_hist_wr_en    (original_seg_hist_wr_en),
    .seg_hist_wr_addr  (original_seg_hist_wr_addr),
    .seg_hist_wr_data  (original_seg_hist_wr_data),
    .page_hist_rd_en   (original_page_hist_rd_en),
    .page_hist_rd_addr (original_page_hist_rd_addr),
    .page_hist_rd_data (page_hist_rd_data),
    .page_hist_wr_en   (original_page_hist_wr_en),
    .page_hist_wr_addr (original_page_hist_wr_addr),
    .page_hist_wr_data (original_page_hist_wr_data),
    .tok_valid_out     (original_tok_valid_out),
    .tok_data_out      (original_tok_data_out),
    .tok_last_out      (original_tok_last_out),
    .tok_ready_in      (tok_ready_in),
    .page_token        (original_page_token),
    .seg_tokens        (original_seg_tokens),
    .seg_matches       (original_seg_matches)
  );

  psel_trace_mutant mutant (
    .clk               (clk),
    .rst               (rst),
    .trace_start       (trace_start),
    .trace_pass        (trace_pass),
    .trace_first_seg   (trace_first_seg),
    .trace_last_seg    (trace_last_seg),
    .trace_done        (mutant_trace_done),
    .choice_ce         (mutant_choice_ce),
    .choice_addr       (mutant_choice_addr),
    .choice_grant      (choice_grant),
    .choice_rdata      (choice_rdata),
    .cand_ce           (mutant_cand_ce),
    .cand_addr         (mutant_cand_addr),
    .cand_rdata        (cand_rdata),
    .seg_hist_rd_en    (mutant_seg_hist_rd_en),
    .seg_hist_rd_addr  (mutant_seg_hist_rd_addr),
    .seg_hist_rd_data  (seg_hist_rd_data),
    .seg_hist_wr_en    (mutant_seg_hist_wr_en),
    .seg_hist_wr_addr  (mutant_seg_hist_wr_addr),
    .seg_hist_wr_data  (mutant_seg_hist_wr_data),
    .page_hist_rd_en   (mutant_page_hist_rd_en),
    .page_hist_rd_addr (mutant_page_hist_rd_addr),
    .page_hist_rd_data (page_hist_rd_data),
    .page_hist_wr_en   (mutant_page_hist_wr_en),
    .page_hist_wr_addr (mutant_page_hist_wr_addr),
    .page_hist_wr_data (mutant_page_hist_wr_data),
    .tok_valid_out     (mutant_tok_valid_out),
    .tok_data_out      (mutant_tok_data_out),
    .tok_last_out      (mutant_tok_last_out),
    .tok_ready_in      (tok_ready_in),
    .page_token        (mutant_page_token),
    .seg_tokens        (mutant_seg_tokens),
    .seg_matches       (mutant_seg_matches)
  );

  // Estimate, fed by the original copy
  wire [1151:0] lengths_ll_len;
  wire [127:0] lengths_d_len;
  wire lengths_seg_hist_rd_en;
  wire [5:0] lengths_seg_hist_rd_addr;
  wire lengths_seg_hist_wr_en;
  wire [5:0] lengths_seg_hist_wr_addr;
  wire [63:0] lengths_seg_hist_wr_data;

  psel_lengths lengths (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fixed_load       (fixed_load),
    .clear_start      (clear_start),
    .clear_done       (lengths_clear_done),
    .est_start        (est_start),
    .est_done         (est_done),
    .seg_tokens       (original_seg_tokens),
    .seg_matches      (original_seg_matches),
    .ll_len           (lengths_ll_len),
    .d_len            (lengths_d_len),
    .seg_hist_rd_en   (lengths_seg_hist_rd_en),
    .seg_hist_rd_addr (lengths_seg_hist_rd_addr),
    .seg_hist_rd_data (seg_hist_rd_data),
    .seg_hist_wr_en   (lengths_seg_hist_wr_en),
    .seg_hist_wr_addr (lengths_seg_hist_wr_addr),
    .seg_hist_wr_data (lengths_seg_hist_wr_data)
  );


  // Reset in the first cycle
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started)
      assume (rst);
  end

  // psel_histout ends a read-out with hist_done only after the last beat of
  // a read-out that hist_start began (psel_histout.v lines 58 to 64 and 137),
  // and psel_seq holds hist_running from hist_start to hist_done (lines 189 to
  // 194). This is read from the RTL and not proved here.
  always @(*) begin
    if (started && hist_done)
      assume (sequencer.hist_running);
  end

  // Both trace copies start in the same state, the same flops with one
  // fault. The counts are left out of the lemma, since the fault reaches them.
  wire [35:0] same;

  assign same[0] = original.active == mutant.active;
  assign same[1] = original.pass_b == mutant.pass_b;
  assign same[2] = original.first_seg == mutant.first_seg;
  assign same[3] = original.last_seg == mutant.last_seg;
  assign same[4] = original.token_seen == mutant.token_seen;
  assign same[5] = original.head_slot == mutant.head_slot;
  assign same[6] = original.tail_slot == mutant.tail_slot;
  assign same[7] = original.fill_slot == mutant.fill_slot;
  assign same[8] = original.valid_words == mutant.valid_words;
  assign same[9] = original.fetch_pending == mutant.fetch_pending;
  assign same[10] = original.fetch_word == mutant.fetch_word;
  assign same[11] = original.position == mutant.position;
  assign same[12] = original.match_second == mutant.match_second;
  assign same[13] = original.match_length == mutant.match_length;
  assign same[14] = original.match_candidate == mutant.match_candidate;
  assign same[15] = original.stage1_valid == mutant.stage1_valid;
  assign same[16] = original.stage1_kind == mutant.stage1_kind;
  assign same[17] = original.stage1_odd == mutant.stage1_odd;
  assign same[18] = original.stage1_candidate == mutant.stage1_candidate;
  assign same[19] = original.stage1_length == mutant.stage1_length;
  assign same[20] = original.stage1_token == mutant.stage1_token;
  assign same[21] = original.stage1_first == mutant.stage1_first;
  assign same[22] = original.stage1_last == mutant.stage1_last;
  assign same[23] = original.stage2_valid == mutant.stage2_valid;
  assign same[24] = original.stage2_index == mutant.stage2_index;
  assign same[25] = original.stage3_valid == mutant.stage3_valid;
  assign same[26] = original.stage3_word == mutant.stage3_word;
  assign same[27] = original.stage3_lane == mutant.stage3_lane;
  assign same[28] = original.stage3_forward == mutant.stage3_forward;
  assign same[29] = original.written_word == mutant.written_word;
  assign same[30] = original.trace_done == mutant.trace_done;
  assign same[31] = original.choice_buffer[0] == mutant.choice_buffer[0];
  assign same[32] = original.choice_buffer[1] == mutant.choice_buffer[1];
  assign same[33] = original.choice_buffer[2] == mutant.choice_buffer[2];
  assign same[34] = original.choice_buffer[3] == mutant.choice_buffer[3];
  assign same[35] = original.choice_buffer[4] == mutant.choice_buffer[4];

  wire same_counts = (original_seg_tokens == mutant_seg_tokens) && (original_seg_matches == mutant_seg_matches);

  always @(*) begin
    if (!started)
      assume (&same && same_counts);
  end

  // psel_lengths takes seg_tokens and seg_matches into the length table only
  // at the table clock edges that level_valid enables (psel_lengths.v lines
  // 155 to 193), so the counts are compared in those cycles. Every other
  // output of the trace is compared in every cycle. The macros' read data are
  // shared inputs, since both copies drive the macro pins alike (checked
  // here) and the other port users are single.
  always @(*) begin
    if (started) begin
      assert (original_choice_ce == mutant_choice_ce);
      assert (original_choice_addr == mutant_choice_addr);
      assert (original_cand_ce == mutant_cand_ce);
      assert (original_cand_addr == mutant_cand_addr);
      assert (original_seg_hist_rd_en == mutant_seg_hist_rd_en);
      assert (original_seg_hist_rd_addr == mutant_seg_hist_rd_addr);
      assert (original_seg_hist_wr_en == mutant_seg_hist_wr_en);
      assert (original_seg_hist_wr_addr == mutant_seg_hist_wr_addr);
      assert (original_seg_hist_wr_data == mutant_seg_hist_wr_data);
      assert (original_page_hist_rd_en == mutant_page_hist_rd_en);
      assert (original_page_hist_rd_addr == mutant_page_hist_rd_addr);
      assert (original_page_hist_wr_en == mutant_page_hist_wr_en);
      assert (original_page_hist_wr_addr == mutant_page_hist_wr_addr);
      assert (original_page_hist_wr_data == mutant_page_hist_wr_data);
      assert (original_tok_valid_out == mutant_tok_valid_out);
      assert (original_tok_data_out == mutant_tok_data_out);
      assert (original_tok_last_out == mutant_tok_last_out);
      assert (original_page_token == mutant_page_token);
      assert (original_trace_done == mutant_trace_done);
      assert (!lengths.level_valid || same_counts);
      assert (&same);
      assert (original.pass_b || same_counts);
    end
  end

  // Port use of the segment histogram, which rf_64x64_12_wclk assumes: the
  // port ownership assertion of psel.v and the checks of psel_lengths.v
  always @(*) begin
    if (started) begin
      assert (!((original_seg_hist_rd_en || original_seg_hist_wr_en) && (lengths_seg_hist_rd_en || lengths_seg_hist_wr_en)));
      assert (!(est_start && (lengths.seg_hist_rd_en || lengths.count_valid || lengths.level_valid || lengths.clearing)));
      assert (!(clear_start && (lengths.seg_hist_rd_en || lengths.count_valid || lengths.clearing)));
      assert (!(est_start && clear_start));
    end
  end

  // Lemmas for the induction: the estimate runs only after a pass A and
  // while no trace runs, and a running trace holds the pass of its step
  always @(*) begin
    if (started) begin
      assert (!(lengths.seg_hist_rd_en || lengths.count_valid || lengths.level_valid) || sequencer.est_running);
      assert (!(sequencer.est_start || sequencer.est_running) || !(original.pass_b || original.active));
      assert (!original.active || (sequencer.trace_running && original.pass_b == sequencer.trace_pass));
      assert (!original_trace_done || original.pass_b == sequencer.trace_pass);
      assert (!original_trace_done || sequencer.trace_running);
      assert (!sequencer.trace_running || original.active || original_trace_done);
      assert (!(sequencer.hist_running || sequencer.hist_start) || sequencer.trace_step[4]);
      assert (!lengths.clearing || sequencer.clear_pending[1]);
      assert (!(clear_start && lengths.clearing));
      assert (!(original.stage1_valid || original.stage2_valid || original.stage3_valid) || original.active);
      assert (!lengths_seg_hist_wr_en || lengths.clearing || lengths.count_valid);
      assert (!(sequencer.clear_pending != 3'd0 || clear_start || lengths.clearing) || !(sequencer.trace_step[4] || sequencer.hist_running || hist_start));
      assert (!(sequencer.clear_pending != 3'd0 || clear_start) || !(sequencer.est_running || est_start || sequencer.trace_running || trace_start || original.active));
      assert (!sequencer.trace_step[4] || !(original.active || sequencer.trace_running || sequencer.est_running || sequencer.est_start));
    end
  end

endmodule

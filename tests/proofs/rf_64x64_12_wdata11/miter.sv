// Miter of the segment histogram and its mutant, write data bit 11 inverted at the
// macro pin. Each side holds the histogram with both units that use it, the
// trace and the estimate, joined as in psel.v.
module histogram_unit #(
  parameter MUTANT = 0
) (
  input  wire clk,
  input  wire rst,
  input  wire trace_start,
  input  wire trace_pass,
  input  wire trace_first_seg,
  input  wire trace_last_seg,
  input  wire choice_grant,
  input  wire [63:0] choice_rdata,
  input  wire [127:0] cand_rdata,
  input  wire [63:0] page_hist_rd_data,
  input  wire tok_ready_in,
  input  wire scan_en,
  input  wire fixed_load,
  input  wire clear_start,
  input  wire est_start,
  output wire trace_done,
  output wire choice_ce,
  output wire [5:0] choice_addr,
  output wire cand_ce,
  output wire [7:0] cand_addr,
  output wire page_hist_rd_en,
  output wire [6:0] page_hist_rd_addr,
  output wire page_hist_wr_en,
  output wire [6:0] page_hist_wr_addr,
  output wire [63:0] page_hist_wr_data,
  output wire tok_valid_out,
  output wire [31:0] tok_data_out,
  output wire tok_last_out,
  output wire page_token,
  output wire clear_done,
  output wire est_done,
  output wire [1151:0] ll_len,
  output wire [127:0] d_len
);

  wire        trace_seg_rd_en;
  wire [5:0]  trace_seg_rd_addr;
  wire        trace_seg_wr_en;
  wire [5:0]  trace_seg_wr_addr;
  wire [63:0] trace_seg_wr_data;
  wire        lengths_seg_rd_en;
  wire [5:0]  lengths_seg_rd_addr;
  wire        lengths_seg_wr_en;
  wire [5:0]  lengths_seg_wr_addr;
  wire [63:0] lengths_seg_wr_data;
  wire [63:0] seg_hist_rd_data;
  wire [9:0]  seg_tokens;
  wire [9:0]  seg_matches;

  psel_trace trace (
    .clk               (clk),
    .rst               (rst),
    .trace_start       (trace_start),
    .trace_pass        (trace_pass),
    .trace_first_seg   (trace_first_seg),
    .trace_last_seg    (trace_last_seg),
    .trace_done        (trace_done),
    .choice_ce         (choice_ce),
    .choice_addr       (choice_addr),
    .choice_grant      (choice_grant),
    .choice_rdata      (choice_rdata),
    .cand_ce           (cand_ce),
    .cand_addr         (cand_addr),
    .cand_rdata        (cand_rdata),
    .seg_hist_rd_en    (trace_seg_rd_en),
    .seg_hist_rd_addr  (trace_seg_rd_addr),
    .seg_hist_rd_data  (seg_hist_rd_data),
    .seg_hist_wr_en    (trace_seg_wr_en),
    .seg_hist_wr_addr  (trace_seg_wr_addr),
    .seg_hist_wr_data  (trace_seg_wr_data),
    .page_hist_rd_en   (page_hist_rd_en),
    .page_hist_rd_addr (page_hist_rd_addr),
    .page_hist_rd_data (page_hist_rd_data),
    .page_hist_wr_en   (page_hist_wr_en),
    .page_hist_wr_addr (page_hist_wr_addr),
    .page_hist_wr_data (page_hist_wr_data),
    .tok_valid_out     (tok_valid_out),
    .tok_data_out      (tok_data_out),
    .tok_last_out      (tok_last_out),
    .tok_ready_in      (tok_ready_in),
    .page_token        (page_token),
    .seg_tokens        (seg_tokens),
    .seg_matches       (seg_matches)
  );

  psel_lengths lengths (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fixed_load       (fixed_load),
    .clear_start      (clear_start),
    .clear_done       (clear_done),
    .est_start        (est_start),
    .est_done         (est_done),
    .seg_tokens       (seg_tokens),
    .seg_matches      (seg_matches),
    .ll_len           (ll_len),
    .d_len            (d_len),
    .seg_hist_rd_en   (lengths_seg_rd_en),
    .seg_hist_rd_addr (lengths_seg_rd_addr),
    .seg_hist_rd_data (seg_hist_rd_data),
    .seg_hist_wr_en   (lengths_seg_wr_en),
    .seg_hist_wr_addr (lengths_seg_wr_addr),
    .seg_hist_wr_data (lengths_seg_wr_data)
  );

  // Port muxes of psel.v
  wire        rd_en = trace_seg_rd_en | lengths_seg_rd_en;
  wire [5:0]  rd_addr = trace_seg_rd_en ? trace_seg_rd_addr : lengths_seg_rd_addr;
  wire        wr_en = trace_seg_wr_en | lengths_seg_wr_en;
  wire [5:0]  wr_addr = trace_seg_wr_en ? trace_seg_wr_addr : lengths_seg_wr_addr;
  wire [63:0] wr_data = trace_seg_wr_en ? trace_seg_wr_data : lengths_seg_wr_data;

  generate
    if (MUTANT) begin : rf
      psel_rf_64x64_mutant seg_hist (
        .clk     (clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (seg_hist_rd_data),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data)
      );
    end else begin : rf
      psel_rf_64x64 seg_hist (
        .clk     (clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (seg_hist_rd_data),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data)
      );
    end
  endgenerate

endmodule

module miter (
  input wire clk,
  input wire rst,
  input wire trace_start,
  input wire trace_pass,
  input wire trace_first_seg,
  input wire trace_last_seg,
  input wire choice_grant,
  input wire [63:0] choice_rdata,
  input wire [127:0] cand_rdata,
  input wire [63:0] page_hist_rd_data,
  input wire tok_ready_in,
  input wire scan_en,
  input wire fixed_load,
  input wire clear_start,
  input wire est_start
);

  wire original_trace_done;
  wire original_choice_ce;
  wire [5:0] original_choice_addr;
  wire original_cand_ce;
  wire [7:0] original_cand_addr;
  wire original_page_hist_rd_en;
  wire [6:0] original_page_hist_rd_addr;
  wire original_page_hist_wr_en;
  wire [6:0] original_page_hist_wr_addr;
  wire [63:0] original_page_hist_wr_data;
  wire original_tok_valid_out;
  wire [31:0] original_tok_data_out;
  wire original_tok_last_out;
  wire original_page_token;
  wire original_clear_done;
  wire original_est_done;
  wire [1151:0] original_ll_len;
  wire [127:0] original_d_len;
  wire mutant_trace_done;
  wire mutant_choice_ce;
  wire [5:0] mutant_choice_addr;
  wire mutant_cand_ce;
  wire [7:0] mutant_cand_addr;
  wire mutant_page_hist_rd_en;
  wire [6:0] mutant_page_hist_rd_addr;
  wire mutant_page_hist_wr_en;
  wire [6:0] mutant_page_hist_wr_addr;
  wire [63:0] mutant_page_hist_wr_data;
  wire mutant_tok_valid_out;
  wire [31:0] mutant_tok_data_out;
  wire mutant_tok_last_out;
  wire mutant_page_token;
  wire mutant_clear_done;
  wire mutant_est_done;
  wire [1151:0] mutant_ll_len;
  wire [127:0] mutant_d_len;

  histogram_unit #(
    .MUTANT (0)
  ) original (
    .clk               (clk),
    .rst               (rst),
    .trace_start       (trace_start),
    .trace_pass        (trace_pass),
    .trace_first_seg   (trace_first_seg),
    .trace_last_seg    (trace_last_seg),
    .choice_grant      (choice_grant),
    .choice_rdata      (choice_rdata),
    .cand_rdata        (cand_rdata),
    .page_hist_rd_data (page_hist_rd_data),
    .tok_ready_in      (tok_ready_in),
    .scan_en           (scan_en),
    .fixed_load        (fixed_load),
    .clear_start       (clear_start),
    .est_start         (est_start),
    .trace_done        (original_trace_done),
    .choice_ce         (original_choice_ce),
    .choice_addr       (original_choice_addr),
    .cand_ce           (original_cand_ce),
    .cand_addr         (original_cand_addr),
    .page_hist_rd_en   (original_page_hist_rd_en),
    .page_hist_rd_addr (original_page_hist_rd_addr),
    .page_hist_wr_en   (original_page_hist_wr_en),
    .page_hist_wr_addr (original_page_hist_wr_addr),
    .page_hist_wr_data (original_page_hist_wr_data),
    .tok_valid_out     (original_tok_valid_out),
    .tok_data_out      (original_tok_data_out),
    .tok_last_out      (original_tok_last_out),
    .page_token        (original_page_token),
    .clear_done        (original_clear_done),
    .est_done          (original_est_done),
    .ll_len            (original_ll_len),
    .d_len             (original_d_len)
  );

  histogram_unit #(
    .MUTANT (1)
  ) mutant (
    .clk               (clk),
    .rst               (rst),
    .trace_start       (trace_start),
    .trace_pass        (trace_pass),
    .trace_first_seg   (trace_first_seg),
    .trace_last_seg    (trace_last_seg),
    .choice_grant      (choice_grant),
    .choice_rdata      (choice_rdata),
    .cand_rdata        (cand_rdata),
    .page_hist_rd_data (page_hist_rd_data),
    .tok_ready_in      (tok_ready_in),
    .scan_en           (scan_en),
    .fixed_load        (fixed_load),
    .clear_start       (clear_start),
    .est_start         (est_start),
    .trace_done        (mutant_trace_done),
    .choice_ce         (mutant_choice_ce),
    .choice_addr       (mutant_choice_addr),
    .cand_ce           (mutant_cand_ce),
    .cand_addr         (mutant_cand_addr),
    .page_hist_rd_en   (mutant_page_hist_rd_en),
    .page_hist_rd_addr (mutant_page_hist_rd_addr),
    .page_hist_wr_en   (mutant_page_hist_wr_en),
    .page_hist_wr_addr (mutant_page_hist_wr_addr),
    .page_hist_wr_data (mutant_page_hist_wr_data),
    .tok_valid_out     (mutant_tok_valid_out),
    .tok_data_out      (mutant_tok_data_out),
    .tok_last_out      (mutant_tok_last_out),
    .page_token        (mutant_page_token),
    .clear_done        (mutant_clear_done),
    .est_done          (mutant_est_done),
    .ll_len            (mutant_ll_len),
    .d_len             (mutant_d_len)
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

  // trace_start as psel_seq drives it (psel_seq.v lines 82, 163 and 170 to
  // 174): trace_go needs trace_running and trace_start low, trace_running is
  // set by trace_start and cleared by trace_done, and the reset clears both.
  reg trace_running = 1'b0;
  reg start_allowed = 1'b0;

  always @(posedge clk) begin
    if (rst)
      trace_running <= 1'b0;
    else if (trace_start)
      trace_running <= 1'b1;
    else if (original_trace_done)
      trace_running <= 1'b0;
    start_allowed <= !rst && !trace_running && !trace_start;
  end

  always @(*) begin
    if (started)
      assume (!trace_start || start_allowed);
  end

  // Both sides start in the same state, the histogram words included. The
  // lemma leaves out bit 11 of every histogram word and of the words that
  // carry it (the macro's read register and the trace's forwarded word).
  localparam [63:0] KEEP = ~(64'd1 << 11);

  wire [51:0] same;
  wire [63:0] same_word;

  assign same[0] = original.trace.active == mutant.trace.active;
  assign same[1] = original.trace.pass_b == mutant.trace.pass_b;
  assign same[2] = original.trace.first_seg == mutant.trace.first_seg;
  assign same[3] = original.trace.last_seg == mutant.trace.last_seg;
  assign same[4] = original.trace.token_seen == mutant.trace.token_seen;
  assign same[5] = original.trace.head_slot == mutant.trace.head_slot;
  assign same[6] = original.trace.tail_slot == mutant.trace.tail_slot;
  assign same[7] = original.trace.fill_slot == mutant.trace.fill_slot;
  assign same[8] = original.trace.valid_words == mutant.trace.valid_words;
  assign same[9] = original.trace.fetch_pending == mutant.trace.fetch_pending;
  assign same[10] = original.trace.fetch_word == mutant.trace.fetch_word;
  assign same[11] = original.trace.position == mutant.trace.position;
  assign same[12] = original.trace.match_second == mutant.trace.match_second;
  assign same[13] = original.trace.match_length == mutant.trace.match_length;
  assign same[14] = original.trace.match_candidate == mutant.trace.match_candidate;
  assign same[15] = original.trace.stage1_valid == mutant.trace.stage1_valid;
  assign same[16] = original.trace.stage1_kind == mutant.trace.stage1_kind;
  assign same[17] = original.trace.stage1_odd == mutant.trace.stage1_odd;
  assign same[18] = original.trace.stage1_candidate == mutant.trace.stage1_candidate;
  assign same[19] = original.trace.stage1_length == mutant.trace.stage1_length;
  assign same[20] = original.trace.stage1_token == mutant.trace.stage1_token;
  assign same[21] = original.trace.stage1_first == mutant.trace.stage1_first;
  assign same[22] = original.trace.stage1_last == mutant.trace.stage1_last;
  assign same[23] = original.trace.stage2_valid == mutant.trace.stage2_valid;
  assign same[24] = original.trace.stage2_index == mutant.trace.stage2_index;
  assign same[25] = original.trace.stage3_valid == mutant.trace.stage3_valid;
  assign same[26] = original.trace.stage3_word == mutant.trace.stage3_word;
  assign same[27] = original.trace.stage3_lane == mutant.trace.stage3_lane;
  assign same[28] = original.trace.stage3_forward == mutant.trace.stage3_forward;
  assign same[29] = original.trace.trace_done == mutant.trace.trace_done;
  assign same[30] = original.trace.seg_tokens == mutant.trace.seg_tokens;
  assign same[31] = original.trace.seg_matches == mutant.trace.seg_matches;
  assign same[32] = original.trace.choice_buffer[0] == mutant.trace.choice_buffer[0];
  assign same[33] = original.trace.choice_buffer[1] == mutant.trace.choice_buffer[1];
  assign same[34] = original.trace.choice_buffer[2] == mutant.trace.choice_buffer[2];
  assign same[35] = original.trace.choice_buffer[3] == mutant.trace.choice_buffer[3];
  assign same[36] = original.trace.choice_buffer[4] == mutant.trace.choice_buffer[4];
  assign same[37] = original.lengths.clear_done == mutant.lengths.clear_done;
  assign same[38] = original.lengths.est_done == mutant.lengths.est_done;
  assign same[39] = original.lengths.seg_hist_rd_en == mutant.lengths.seg_hist_rd_en;
  assign same[40] = original.lengths.seg_hist_rd_addr == mutant.lengths.seg_hist_rd_addr;
  assign same[41] = original.lengths.seg_hist_wr_en == mutant.lengths.seg_hist_wr_en;
  assign same[42] = original.lengths.seg_hist_wr_addr == mutant.lengths.seg_hist_wr_addr;
  assign same[43] = original.lengths.clearing == mutant.lengths.clearing;
  assign same[44] = original.lengths.count_valid == mutant.lengths.count_valid;
  assign same[45] = original.lengths.level_valid == mutant.lengths.level_valid;
  assign same[46] = original.lengths.level_word == mutant.lengths.level_word;
  assign same[47] = original.lengths.level_count == mutant.lengths.level_count;
  assign same[48] = original.lengths.level_zero == mutant.lengths.level_zero;
  assign same[49] = original.lengths.code_lengths == mutant.lengths.code_lengths;
  assign same[50] = (original.trace.written_word & KEEP) == (mutant.trace.written_word & KEEP);
  assign same[51] = (original.rf.seg_hist.u_macro.read_word & KEEP) == (mutant.rf.seg_hist.u_macro.read_word & KEEP);

  genvar word;

  generate
    for (word = 0; word < 64; word = word + 1) begin : histogram_word
      assign same_word[word] = (original.rf.seg_hist.u_macro.memory[word] & KEEP) == (mutant.rf.seg_hist.u_macro.memory[word] & KEEP);
    end
  endgenerate

  always @(*) begin
    if (!started) begin
      assume (&same);
      assume (&same_word);
      assume (original.trace.written_word == mutant.trace.written_word);
      assume (original.rf.seg_hist.u_macro.read_word == mutant.rf.seg_hist.u_macro.read_word);
    end
  end

  // Outputs of both units, the page histogram's write data only with its
  // write enable, as the macro takes it. The length table sits behind a clock gate that is
  // a black box here, so its inputs are compared as well, which covers every
  // edge the gate could pass.
  always @(*) begin
    if (started) begin
      assert (original_trace_done == mutant_trace_done);
      assert (original_choice_ce == mutant_choice_ce);
      assert (original_choice_addr == mutant_choice_addr);
      assert (original_cand_ce == mutant_cand_ce);
      assert (original_cand_addr == mutant_cand_addr);
      assert (original_page_hist_rd_en == mutant_page_hist_rd_en);
      assert (original_page_hist_rd_addr == mutant_page_hist_rd_addr);
      assert (original_page_hist_wr_en == mutant_page_hist_wr_en);
      assert (original_page_hist_wr_addr == mutant_page_hist_wr_addr);
      assert (!original_page_hist_wr_en || original_page_hist_wr_data == mutant_page_hist_wr_data);
      assert (original_tok_valid_out == mutant_tok_valid_out);
      assert (original_tok_data_out == mutant_tok_data_out);
      assert (original_tok_last_out == mutant_tok_last_out);
      assert (original_page_token == mutant_page_token);
      assert (original_clear_done == mutant_clear_done);
      assert (original_est_done == mutant_est_done);
      assert (original_ll_len == mutant_ll_len);
      assert (original_d_len == mutant_d_len);
      assert (original.lengths.new_lengths == mutant.lengths.new_lengths);
      assert (original.lengths.load_fixed == mutant.lengths.load_fixed);
      assert (original.lengths.level_valid == mutant.lengths.level_valid);
      assert (&same);
      assert (&same_word);
    end
  end

  // Lemmas for the induction: a trace runs with its pipeline only between
  // trace_start and trace_done, and in pass B the forwarded word is whole
  always @(*) begin
    if (started) begin
      assert (trace_running || !(original.trace.active || original.trace.stage1_valid || original.trace.stage2_valid || original.trace.stage3_valid));
      assert (!(original.trace.pass_b && original.trace.stage3_valid && original.trace.stage3_forward) || original.trace.written_word == mutant.trace.written_word);
    end
  end

endmodule

// Miter of psel_search and its mutant, rotate0_q loaded outside a search
module miter (
  input wire clk,
  input wire rst,
  input wire clear_start,
  input wire search_start,
  input wire [2:0] search_seg,
  input wire [255:0] win0_even_rdata,
  input wire [255:0] win0_odd_rdata,
  input wire [255:0] win1_even_rdata,
  input wire [255:0] win1_odd_rdata,
  input wire [63:0] head_rdata
);

  wire original_win0_even_ce;
  wire [5:0] original_win0_even_addr;
  wire original_win0_odd_ce;
  wire [5:0] original_win0_odd_addr;
  wire original_win1_even_ce;
  wire [5:0] original_win1_even_addr;
  wire original_win1_odd_ce;
  wire [5:0] original_win1_odd_addr;
  wire original_head_ce;
  wire original_head_we;
  wire [7:0] original_head_addr;
  wire [63:0] original_head_wdata;
  wire original_cand_we;
  wire [7:0] original_cand_addr;
  wire [127:0] original_cand_wdata;
  wire original_clear_done;
  wire original_search_done;
  wire mutant_win0_even_ce;
  wire [5:0] mutant_win0_even_addr;
  wire mutant_win0_odd_ce;
  wire [5:0] mutant_win0_odd_addr;
  wire mutant_win1_even_ce;
  wire [5:0] mutant_win1_even_addr;
  wire mutant_win1_odd_ce;
  wire [5:0] mutant_win1_odd_addr;
  wire mutant_head_ce;
  wire mutant_head_we;
  wire [7:0] mutant_head_addr;
  wire [63:0] mutant_head_wdata;
  wire mutant_cand_we;
  wire [7:0] mutant_cand_addr;
  wire [127:0] mutant_cand_wdata;
  wire mutant_clear_done;
  wire mutant_search_done;

  psel_search original (
    .clk             (clk),
    .rst             (rst),
    .clear_start     (clear_start),
    .search_start    (search_start),
    .search_seg      (search_seg),
    .win0_even_ce    (original_win0_even_ce),
    .win0_even_addr  (original_win0_even_addr),
    .win0_even_rdata (win0_even_rdata),
    .win0_odd_ce     (original_win0_odd_ce),
    .win0_odd_addr   (original_win0_odd_addr),
    .win0_odd_rdata  (win0_odd_rdata),
    .win1_even_ce    (original_win1_even_ce),
    .win1_even_addr  (original_win1_even_addr),
    .win1_even_rdata (win1_even_rdata),
    .win1_odd_ce     (original_win1_odd_ce),
    .win1_odd_addr   (original_win1_odd_addr),
    .win1_odd_rdata  (win1_odd_rdata),
    .head_ce         (original_head_ce),
    .head_we         (original_head_we),
    .head_addr       (original_head_addr),
    .head_wdata      (original_head_wdata),
    .head_rdata      (head_rdata),
    .cand_we         (original_cand_we),
    .cand_addr       (original_cand_addr),
    .cand_wdata      (original_cand_wdata),
    .clear_done      (original_clear_done),
    .search_done     (original_search_done)
  );

  psel_search_mutant mutant (
    .clk             (clk),
    .rst             (rst),
    .clear_start     (clear_start),
    .search_start    (search_start),
    .search_seg      (search_seg),
    .win0_even_ce    (mutant_win0_even_ce),
    .win0_even_addr  (mutant_win0_even_addr),
    .win0_even_rdata (win0_even_rdata),
    .win0_odd_ce     (mutant_win0_odd_ce),
    .win0_odd_addr   (mutant_win0_odd_addr),
    .win0_odd_rdata  (win0_odd_rdata),
    .win1_even_ce    (mutant_win1_even_ce),
    .win1_even_addr  (mutant_win1_even_addr),
    .win1_even_rdata (win1_even_rdata),
    .win1_odd_ce     (mutant_win1_odd_ce),
    .win1_odd_addr   (mutant_win1_odd_addr),
    .win1_odd_rdata  (win1_odd_rdata),
    .head_ce         (mutant_head_ce),
    .head_we         (mutant_head_we),
    .head_addr       (mutant_head_addr),
    .head_wdata      (mutant_head_wdata),
    .head_rdata      (head_rdata),
    .cand_we         (mutant_cand_we),
    .cand_addr       (mutant_cand_addr),
    .cand_wdata      (mutant_cand_wdata),
    .clear_done      (mutant_clear_done),
    .search_done     (mutant_search_done)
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

  // Both copies start in the same state, the same flops with one fault. The
  // last 7 registers are those that the fault can reach, so the lemma
  // leaves them out.
  wire [44:0] same;

  assign same[0] = original.searching_q == mutant.searching_q;
  assign same[1] = original.clearing_q == mutant.clearing_q;
  assign same[2] = original.step_q == mutant.step_q;
  assign same[3] = original.clear_done_q == mutant.clear_done_q;
  assign same[4] = original.search_done_q == mutant.search_done_q;
  assign same[5] = original.next_own_q == mutant.next_own_q;
  assign same[6] = original.own_position_q == mutant.own_position_q;
  assign same[7] = original.hash_clip_q == mutant.hash_clip_q;
  assign same[8] = original.hash_q == mutant.hash_q;
  assign same[9] = original.win0_ce_q == mutant.win0_ce_q;
  assign same[10] = original.win0_even_addr_q == mutant.win0_even_addr_q;
  assign same[11] = original.win0_odd_addr_q == mutant.win0_odd_addr_q;
  assign same[12] = original.win1_ce_q == mutant.win1_ce_q;
  assign same[13] = original.win1_even_addr_q == mutant.win1_even_addr_q;
  assign same[14] = original.win1_odd_addr_q == mutant.win1_odd_addr_q;
  assign same[15] = original.cand0_entry_q == mutant.cand0_entry_q;
  assign same[16] = original.cand1_entry_q == mutant.cand1_entry_q;
  assign same[17] = original.dist0_a_q == mutant.dist0_a_q;
  assign same[18] = original.dist1_a_q == mutant.dist1_a_q;
  assign same[19] = original.valid0_a_q == mutant.valid0_a_q;
  assign same[20] = original.valid1_a_q == mutant.valid1_a_q;
  assign same[21] = original.dist0_b_q == mutant.dist0_b_q;
  assign same[22] = original.dist1_b_q == mutant.dist1_b_q;
  assign same[23] = original.dcode0_b_q == mutant.dcode0_b_q;
  assign same[24] = original.dcode1_b_q == mutant.dcode1_b_q;
  assign same[25] = original.valid0_b_q == mutant.valid0_b_q;
  assign same[26] = original.valid1_b_q == mutant.valid1_b_q;
  assign same[27] = original.span0_q == mutant.span0_q;
  assign same[28] = original.span1_q == mutant.span1_q;
  assign same[29] = original.rotate1_q == mutant.rotate1_q;
  assign same[30] = original.own_q == mutant.own_q;
  assign same[31] = original.cand1_bytes_q == mutant.cand1_bytes_q;
  assign same[32] = original.equal1_q == mutant.equal1_q;
  assign same[33] = original.literal_q == mutant.literal_q;
  assign same[34] = original.record_index_q == mutant.record_index_q;
  assign same[35] = original.len1_q == mutant.len1_q;
  assign same[36] = original.dist1_q == mutant.dist1_q;
  assign same[37] = original.dcode1_q == mutant.dcode1_q;
  assign same[38] = original.rotate0_q == mutant.rotate0_q;
  assign same[39] = original.cand0_bytes_q == mutant.cand0_bytes_q;
  assign same[40] = original.equal0_q == mutant.equal0_q;
  assign same[41] = original.len0_q == mutant.len0_q;
  assign same[42] = original.dist0_q == mutant.dist0_q;
  assign same[43] = original.dcode0_q == mutant.dcode0_q;
  assign same[44] = original.even_record_q == mutant.even_record_q;

  always @(*) begin
    if (!started)
      assume (&same);
  end

  // The window and head macros get the same pins from both copies (checked
  // below) and their writes come from outside the search, so both copies
  // read the same data and the read data are shared inputs.
  always @(*) begin
    if (started) begin
      assert (original_win0_even_ce == mutant_win0_even_ce);
      assert (original_win0_odd_ce == mutant_win0_odd_ce);
      assert (original_win1_even_ce == mutant_win1_even_ce);
      assert (original_win1_odd_ce == mutant_win1_odd_ce);
      assert (!original_win0_even_ce || original_win0_even_addr == mutant_win0_even_addr);
      assert (!original_win0_odd_ce || original_win0_odd_addr == mutant_win0_odd_addr);
      assert (!original_win1_even_ce || original_win1_even_addr == mutant_win1_even_addr);
      assert (!original_win1_odd_ce || original_win1_odd_addr == mutant_win1_odd_addr);
      assert (original_head_ce == mutant_head_ce);
      assert (!original_head_ce || original_head_we == mutant_head_we);
      assert (!original_head_ce || original_head_addr == mutant_head_addr);
      assert (!(original_head_ce && original_head_we) || original_head_wdata == mutant_head_wdata);
      assert (original_cand_we == mutant_cand_we);
      assert (!original_cand_we || original_cand_addr == mutant_cand_addr);
      assert (!original_cand_we || original_cand_wdata == mutant_cand_wdata);
      assert (original_clear_done == mutant_clear_done);
      assert (original_search_done == mutant_search_done);
      assert (&same[37:0]);
    end
  end

  // Lemmas for the induction. The fault changes rotate0_q only outside a
  // search and in step 0, and each register after it is reloaded two steps
  // after the one before it, so all are equal again from step 6, five steps
  // before the first record is written in step 11.
  always @(*) begin
    if (started && original.searching_q) begin
      assert (original.step_q <= 11'd1033);
      assert (original.step_q < 11'd1 || same[38]);
      assert (original.step_q < 11'd3 || same[39]);
      assert (original.step_q < 11'd4 || same[40]);
      assert (original.step_q < 11'd5 || &same[43:41]);
      assert (original.step_q < 11'd6 || same[44]);
    end
  end

endmodule

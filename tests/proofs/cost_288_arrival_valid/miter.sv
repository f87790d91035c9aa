// Miter of psel_cost and its mutant, arrival_valid without reset
module miter (
  input wire          clk,
  input wire          rst,
  input wire          cost_start,
  input wire [127:0]  cand_rdata,
  input wire [1151:0] ll_len,
  input wire [127:0]  d_len
);

  wire        original_cost_done;
  wire        original_cand_ce;
  wire [7:0]  original_cand_addr;
  wire        original_choice_we;
  wire [5:0]  original_choice_addr;
  wire [63:0] original_choice_wdata;
  wire        mutant_cost_done;
  wire        mutant_cand_ce;
  wire [7:0]  mutant_cand_addr;
  wire        mutant_choice_we;
  wire [5:0]  mutant_choice_addr;
  wire [63:0] mutant_choice_wdata;

  psel_cost original (
    .clk          (clk),
    .rst          (rst),
    .cost_start   (cost_start),
    .cost_done    (original_cost_done),
    .cand_ce      (original_cand_ce),
    .cand_addr    (original_cand_addr),
    .cand_rdata   (cand_rdata),
    .ll_len       (ll_len),
    .d_len        (d_len),
    .choice_we    (original_choice_we),
    .choice_addr  (original_choice_addr),
    .choice_wdata (original_choice_wdata)
  );

  psel_cost_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .cost_start   (cost_start),
    .cost_done    (mutant_cost_done),
    .cand_ce      (mutant_cand_ce),
    .cand_addr    (mutant_cand_addr),
    .cand_rdata   (cand_rdata),
    .ll_len       (ll_len),
    .d_len        (d_len),
    .choice_we    (mutant_choice_we),
    .choice_addr  (mutant_choice_addr),
    .choice_wdata (mutant_choice_wdata)
  );

  // Reset in the first cycle, and for two cycles or more. The pin must stay
  // low for 20 ns with clk running (interface specification, section
  // Resets), which is 16 periods of clk, and psel_reset_sync passes a level
  // sampled low at k edges as k cycles of rst.
  reg started = 1'b0;
  reg rst_q = 1'b0;
  reg rst_qq = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    rst_q <= rst;
    rst_qq <= rst_q;
  end

  always @(*) begin
    if (!started)
      assume (rst);
    if (started && rst_q && !rst)
      assume (rst_qq);
  end

  // Registers of both copies, arrival_valid aside. Both start in the same
  // state, which is how the mutant is meant: the same flops with one fault.
  wire [60:0] same;

  assign same[0] = original.length_price == mutant.length_price;
  assign same[1] = original.fetch_valid == mutant.fetch_valid;
  assign same[2] = original.cand_ce == mutant.cand_ce;
  assign same[3] = original.cand_addr == mutant.cand_addr;
  assign same[4] = original.read_valid == mutant.read_valid;
  assign same[5] = original.read_high == mutant.read_high;
  assign same[6] = original.record_valid == mutant.record_valid;
  assign same[7] = original.record_byte == mutant.record_byte;
  assign same[8] = original.record_length0 == mutant.record_length0;
  assign same[9] = original.record_length1 == mutant.record_length1;
  assign same[10] = original.record_code0 == mutant.record_code0;
  assign same[11] = original.record_code1 == mutant.record_code1;
  assign same[12] = original.priced_valid == mutant.priced_valid;
  assign same[13] = original.priced_literal == mutant.priced_literal;
  assign same[14] = original.priced_distance0 == mutant.priced_distance0;
  assign same[15] = original.priced_distance1 == mutant.priced_distance1;
  assign same[16] = original.priced_length0 == mutant.priced_length0;
  assign same[17] = original.priced_length1 == mutant.priced_length1;
  assign same[18] = original.offer_valid == mutant.offer_valid;
  assign same[19] = original.offer_literal == mutant.offer_literal;
  assign same[20] = original.offer_price == mutant.offer_price;
  assign same[21] = original.offer_second == mutant.offer_second;
  assign same[22] = original.offer_match == mutant.offer_match;
  assign same[23] = original.cost_latest == mutant.cost_latest;
  assign same[24] = original.cost_history == mutant.cost_history;
  assign same[25] = original.arrival_literal == mutant.arrival_literal;
  assign same[26] = original.arrival_price3 == mutant.arrival_price3;
  assign same[27] = original.arrival_second3 == mutant.arrival_second3;
  assign same[28] = original.arrival_match3 == mutant.arrival_match3;
  assign same[29] = original.merge_valid == mutant.merge_valid;
  assign same[30] = original.merge_literal == mutant.merge_literal;
  assign same[31] = original.merge_key3 == mutant.merge_key3;
  assign same[32] = original.best_valid == mutant.best_valid;
  assign same[33] = original.best_literal == mutant.best_literal;
  assign same[34] = original.best_cost == mutant.best_cost;
  assign same[35] = original.best_second == mutant.best_second;
  assign same[36] = original.best_length == mutant.best_length;
  assign same[37] = original.loop_position == mutant.loop_position;
  assign same[38] = original.choice_we == mutant.choice_we;
  assign same[39] = original.choice_addr == mutant.choice_addr;
  assign same[40] = original.choice_wdata == mutant.choice_wdata;
  assign same[41] = original.cost_done == mutant.cost_done;

  genvar node;

  generate
    for (node = 0; node < 15; node = node + 1) begin : level1
      assign same[42 + node] = original.level[1].node[node].stage.held == mutant.level[1].node[node].stage.held;
    end
    for (node = 0; node < 4; node = node + 1) begin : level3
      assign same[57 + node] = original.level[3].node[node].stage.held == mutant.level[3].node[node].stage.held;
    end
  endgenerate

  always @(*) begin
    if (!started)
      assume (&same);
  end

  // Outputs, and the registers as a lemma for the induction
  always @(*) begin
    if (started) begin
      assert (original_cost_done == mutant_cost_done);
      assert (original_cand_ce == mutant_cand_ce);
      assert (!original_cand_ce || original_cand_addr == mutant_cand_addr);
      assert (original_choice_we == mutant_choice_we);
      assert (!original_choice_we || original_choice_addr == mutant_choice_addr);
      assert (!original_choice_we || original_choice_wdata == mutant_choice_wdata);
      assert (&same);
    end
  end

endmodule

// Miter of psel_cost and its mutant, cost_latest bit 13 stuck at 0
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

  // Reset in the first cycle
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started)
      assume (rst);
  end

  // cost_start as psel_seq drives it (psel_seq.v lines 81, 140 and 146 to 150):
  // cost_go needs cost_running and cost_start low, cost_running is set by
  // cost_start and cleared by cost_done, and the reset clears both.
  reg cost_running = 1'b0;
  reg start_allowed = 1'b0;

  always @(posedge clk) begin
    if (rst)
      cost_running <= 1'b0;
    else if (cost_start)
      cost_running <= 1'b1;
    else if (original_cost_done)
      cost_running <= 1'b0;
    start_allowed <= !rst && !cost_running && !cost_start;
  end

  always @(*) begin
    if (started)
      assume (!cost_start || start_allowed);
  end

  // Candidate records as psel_search writes them (psel_search.v lines 283,
  // 297 to 305 and 325 to 327): a length counts only bytes inside the
  // segment, so position p never has a length above 512 - p. The word at
  // address a holds position 2a + 1 in its upper half and 2a in its lower
  // half. psel_seq starts the cost pass of a segment only after its search
  // has written every word of the buffer (psel_seq.v line 80), and the macro's
  // read data holds the word of the last read of this port (psel.v lines 483
  // to 502, the trace reads the other buffer).
  reg       have_read = 1'b0;
  reg [7:0] read_address;

  always @(posedge clk) begin
    if (original_cand_ce) begin
      have_read <= 1'b1;
      read_address <= original_cand_addr;
    end
  end

  wire [9:0] odd_position = {1'b0, read_address, 1'b1};
  wire [9:0] even_position = {1'b0, read_address, 1'b0};
  wire [9:0] odd_room = 10'd512 - odd_position;
  wire [9:0] even_room = 10'd512 - even_position;

  always @(*) begin
    if (have_read) begin
      assume ({4'd0, cand_rdata[64+13:64+8]} <= odd_room);
      assume ({4'd0, cand_rdata[64+31:64+26]} <= odd_room);
      assume ({4'd0, cand_rdata[13:8]} <= even_room);
      assume ({4'd0, cand_rdata[31:26]} <= even_room);
    end
  end

  // Outputs. The choice macro takes the write data only with choice_we
  // (psel.v lines 507 to 514), so the data is compared in those cycles.
  always @(*) begin
    if (started) begin
      assert (original_cost_done == mutant_cost_done);
      assert (original_cand_ce == mutant_cand_ce);
      assert (!original_cand_ce || original_cand_addr == mutant_cand_addr);
      assert (original_choice_we == mutant_choice_we);
      assert (!original_choice_we || original_choice_addr == mutant_choice_addr);
      assert (!original_choice_we || original_choice_wdata == mutant_choice_wdata);
    end
  end

endmodule

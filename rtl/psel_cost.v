// Backward cost pass of one segment, one position a cycle from 511 down to 0.
//
// Each candidate record is turned into one match price per length (the
// cheaper candidate where both reach it), then the arrivals add the costs
// held in a shift register and a pipelined minimum tree picks the best one.
// Lengths 4 and up start the tree three cycles before their position's cost
// is due and length 3 joins it a cycle later, so only the literal add, the
// compare with the registered best arrival and the select sit in the
// one-cycle cost loop. Choices are packed eight to a word and written as
// each word completes, word 63 first.
module psel_cost #(
  parameter MAX_MATCH = 32
) (
  input  wire          clk,
  input  wire          rst,

  input  wire          cost_start,
  output reg           cost_done,

  output reg           cand_ce,
  output reg  [7:0]    cand_addr,
  input  wire [127:0]  cand_rdata,

  input  wire [1151:0] ll_len,
  input  wire [127:0]  d_len,

  output reg           choice_we,
  output reg  [5:0]    choice_addr,
  output reg  [63:0]   choice_wdata
);

  // Length symbol of a match length, counted from symbol 257
  function integer symbol_of;
    input integer length;
    begin
      if (length <= 10)
        symbol_of = length - 3;
      else if (length <= 18)
        symbol_of = (length - 11) / 2 + 8;
      else
        symbol_of = (length - 19) / 4 + 12;
    end
  endfunction

  function [4:0] extra_bits_of;
    input integer symbol;
    begin
      if (symbol < 8)
        extra_bits_of = 0;
      else if (symbol < 12)
        extra_bits_of = 1;
      else
        extra_bits_of = 2;
    end
  endfunction

  localparam LENGTHS = MAX_MATCH - 2;
  localparam LEAVES  = MAX_MATCH - 3;
  localparam HISTORY = MAX_MATCH - 4;
  localparam SYMBOLS = symbol_of(MAX_MATCH) + 1;

  // Tree nodes are {arrival[13:0], candidate, length[5:0]}, compared on the
  // upper 15 bits. A length that no candidate reaches arrives at all ones.
  localparam NODE_BITS = 21;
  localparam [13:0] NO_MATCH = 14'h3FFF;

  function integer node_count;
    input integer level;
    integer step;
    begin
      node_count = LEAVES;
      for (step = 0; step < level; step = step + 1)
        node_count = (node_count + 1) / 2;
    end
  endfunction

  function integer top_level_of;
    input integer leaves;
    integer count;
    begin
      top_level_of = 0;
      count = leaves;
      while (count > 2) begin
        count = (count + 1) / 2;
        top_level_of = top_level_of + 1;
      end
    end
  endfunction

  localparam TOP_LEVEL = top_level_of(LEAVES);

  genvar s;
  genvar l;
  genvar v;
  genvar n;

  // Price of each length symbol, loaded at pass start
  reg [5*SYMBOLS-1:0] length_price;

  generate
    for (s = 0; s < SYMBOLS; s = s + 1) begin : symbol
      localparam [4:0] EXTRA_BITS = extra_bits_of(s);

      always @(posedge clk) begin
        if (cost_start)
          length_price[5*s +: 5] <= {1'b0, ll_len[4*(257+s) +: 4]} + EXTRA_BITS;
      end
    end
  endgenerate

  // Candidate reads
  reg fetch_valid;

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      cand_ce <= 1'b0;
    end else if (cost_start) begin
      fetch_valid <= 1'b1;
      cand_ce <= 1'b1;
    end else if (fetch_valid) begin
      fetch_valid <= cand_ce | (cand_addr != 8'd0);
      cand_ce <= ~cand_ce & (cand_addr != 8'd0);
    end
  end

  always @(posedge clk) begin
    if (cost_start)
      cand_addr <= 8'd255;
    else if (fetch_valid && !cand_ce)
      cand_addr <= cand_addr - 8'd1;
  end

  // Record of one position: the odd one in the upper half, read first
  reg read_valid;
  reg read_high;
  reg record_valid;
  reg [7:0] record_byte;
  reg [5:0] record_length0;
  reg [5:0] record_length1;
  reg [4:0] record_code0;
  reg [4:0] record_code1;

  wire [63:0] read_record = read_high ? cand_rdata[127:64] : cand_rdata[63:0];

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      record_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_high <= cand_ce;
    record_byte <= read_record[7:0];
    record_length0 <= read_record[13:8];
    record_length1 <= read_record[31:26];
    record_code0 <= read_record[48:44];
    record_code1 <= read_record[53:49];
  end

  // Literal and distance prices
  reg priced_valid;
  reg [3:0] priced_literal;
  reg [4:0] priced_distance0;
  reg [4:0] priced_distance1;
  reg [5:0] priced_length0;
  reg [5:0] priced_length1;

  wire [3:0] distance_extra0 = (record_code0[4:2] == 3'd0) ? 4'd0 : record_code0[4:1] - 4'd1;
  wire [3:0] distance_extra1 = (record_code1[4:2] == 3'd0) ? 4'd0 : record_code1[4:1] - 4'd1;

  always @(posedge clk) begin
    if (rst)
      priced_valid <= 1'b0;
    else
      priced_valid <= record_valid;
  end

  always @(posedge clk) begin
    priced_literal <= ll_len[{1'b0, record_byte, 2'b00} +: 4];
    priced_distance0 <= {1'b0, d_len[{record_code0, 2'b00} +: 4]} + {1'b0, distance_extra0};
    priced_distance1 <= {1'b0, d_len[{record_code1, 2'b00} +: 4]} + {1'b0, distance_extra1};
    priced_length0 <= record_length0;
    priced_length1 <= record_length1;
  end

  // Match price of each length 3 to MAX_MATCH. Where both candidates reach
  // the length they share its length price and cost, so the cheaper distance
  // decides, and candidate 0 on a tie.
  reg offer_valid;
  reg [3:0] offer_literal;
  reg [6*LENGTHS-1:0] offer_price;
  reg [LENGTHS-1:0] offer_second;
  reg [LENGTHS-1:0] offer_match;

  wire second_cheaper = priced_distance1 < priced_distance0;

  always @(posedge clk) begin
    if (rst)
      offer_valid <= 1'b0;
    else
      offer_valid <= priced_valid;
  end

  always @(posedge clk) begin
    offer_literal <= priced_literal;
  end

  generate
    for (l = 3; l <= MAX_MATCH; l = l + 1) begin : length
      wire reach0 = priced_length0 >= l;
      wire reach1 = priced_length1 >= l;
      wire second = reach1 & (~reach0 | second_cheaper);
      wire [4:0] distance = second ? priced_distance1 : priced_distance0;

      always @(posedge clk) begin
        offer_price[6*(l-3) +: 6] <= {1'b0, length_price[5*symbol_of(l) +: 5]} + {1'b0, distance};
        offer_second[l-3] <= second;
        offer_match[l-3] <= reach0 | reach1;
      end
    end
  endgenerate

  // Newest cost and the costs after it
  reg [13:0] cost_latest;
  reg [14*HISTORY-1:0] cost_history;

  // Minimum tree over lengths 4 to MAX_MATCH. Level 0 holds the arrivals,
  // levels 1 and TOP_LEVEL - 1 end in registers, and the two nodes of
  // TOP_LEVEL meet length 3 in the last stage. On equal keys the lower
  // length, always the left child, wins.
  generate
    for (v = 0; v <= TOP_LEVEL; v = v + 1) begin : level
      for (n = 0; n < node_count(v); n = n + 1) begin : node
        wire [NODE_BITS-1:0] result;
        wire [NODE_BITS-1:0] out;

        if (v == 0) begin : leaf
          wire [13:0] later_cost;
          wire [13:0] arrival;
          localparam [5:0] MATCH_LENGTH = n + 4;

          if (n == 0) begin : newest
            assign later_cost = cost_latest;
          end else begin : older
            assign later_cost = cost_history[14*(n-1) +: 14];
          end

          assign arrival = later_cost + {8'd0, offer_price[6*(n+1) +: 6]};
          assign result = {offer_match[n+1] ? arrival : NO_MATCH, offer_second[n+1], MATCH_LENGTH};
        end else if (2*n + 1 < node_count(v - 1)) begin : pair
          wire [NODE_BITS-1:0] left = level[v-1].node[2*n].out;
          wire [NODE_BITS-1:0] right = level[v-1].node[2*n+1].out;

          assign result = (right[NODE_BITS-1:6] < left[NODE_BITS-1:6]) ? right : left;
        end else begin : single
          assign result = level[v-1].node[2*n].out;
        end

        if (v == 1 || v == TOP_LEVEL - 1) begin : stage
          reg [NODE_BITS-1:0] held;

          always @(posedge clk) begin
            held <= result;
          end

          assign out = held;
        end else begin : through
          assign out = result;
        end
      end
    end
  endgenerate

  // Length 3 needs the newest cost, a cycle after the longer lengths
  reg arrival_valid;
  reg [3:0] arrival_literal;
  reg [5:0] arrival_price3;
  reg arrival_second3;
  reg arrival_match3;

  always @(posedge clk) begin
    if (rst)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= offer_valid;
  end

  always @(posedge clk) begin
    arrival_literal <= offer_literal;
    arrival_price3 <= offer_price[5:0];
    arrival_second3 <= offer_second[0];
    arrival_match3 <= offer_match[0];
  end

  reg merge_valid;
  reg [3:0] merge_literal;
  reg [14:0] merge_key3;

  wire [13:0] arrival3 = cost_latest + {8'd0, arrival_price3};

  always @(posedge clk) begin
    if (rst)
      merge_valid <= 1'b0;
    else
      merge_valid <= arrival_valid;
  end

  always @(posedge clk) begin
    merge_literal <= arrival_literal;
    merge_key3 <= {arrival_match3 ? arrival3 : NO_MATCH, arrival_second3};
  end

  // Best arrival of length 3 and the two halves of the tree
  reg best_valid;
  reg [3:0] best_literal;
  reg [13:0] best_cost;
  reg best_second;
  reg [5:0] best_length;

  wire [NODE_BITS-1:0] lower_half = level[TOP_LEVEL].node[0].out;
  wire [NODE_BITS-1:0] upper_half = level[TOP_LEVEL].node[1].out;
  wire three_wins = (merge_key3 <= lower_half[NODE_BITS-1:6]) & (merge_key3 <= upper_half[NODE_BITS-1:6]);
  wire lower_wins = lower_half[NODE_BITS-1:6] <= upper_half[NODE_BITS-1:6];

  always @(posedge clk) begin
    if (rst)
      best_valid <= 1'b0;
    else
      best_valid <= merge_valid;
  end

  always @(posedge clk) begin
    best_literal <= merge_literal;
    if (three_wins)
      {best_cost, best_second, best_length} <= {merge_key3, 6'd3};
    else if (lower_wins)
      {best_cost, best_second, best_length} <= lower_half;
    else
      {best_cost, best_second, best_length} <= upper_half;
  end

  // Cost loop: the literal wins ties. With no match the best arrival is all
  // ones, which no literal cost reaches.
  reg [8:0] loop_position;

  wire [13:0] literal_cost = cost_latest + {10'd0, best_literal};
  wire take_literal = literal_cost <= best_cost;
  wire [7:0] choice = take_literal ? 8'h00 : {1'b1, best_second, best_length};

  always @(posedge clk) begin
    if (cost_start)
      cost_latest <= 14'd0;
    else if (best_valid)
      cost_latest <= take_literal ? literal_cost : best_cost;
  end

  // The history shifts every cycle. Before the first position it fills with
  // the zero of cost[512], and entries past the segment end are never read
  // for a length that a candidate reaches.
  always @(posedge clk) begin
    cost_history <= {cost_history[14*HISTORY-15:0], cost_latest};
  end

  // Choice words
  always @(posedge clk) begin
    if (cost_start)
      loop_position <= 9'd511;
    else if (best_valid)
      loop_position <= loop_position - 9'd1;
  end

  always @(posedge clk) begin
    choice_wdata <= {choice_wdata[55:0], choice};
    if (best_valid && loop_position[2:0] == 3'd0)
      choice_addr <= loop_position[8:3];
  end

  always @(posedge clk) begin
    if (rst) begin
      choice_we <= 1'b0;
      cost_done <= 1'b0;
    end else begin
      choice_we <= best_valid & (loop_position[2:0] == 3'd0);
      cost_done <= choice_we & (choice_addr == 6'd0);
    end
  end

  // Checks
  wire pass_running = fetch_valid | read_valid | record_valid | priced_valid | offer_valid
                    | arrival_valid | merge_valid | best_valid | choice_we;

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(cost_start && pass_running));
      // Costs stay at or below 15 a position, so a real arrival never reaches NO_MATCH.
      assert (!best_valid || cost_latest <= 14'd7680);
      assert (!best_valid || take_literal || {1'b0, loop_position} + {4'd0, best_length} <= 10'd512);
    end
  end

  // The prices in flight come from the tables, which must hold still for the whole pass.
  wire tables_in_use = fetch_valid | read_valid | record_valid | priced_valid | offer_valid;

  assert property (@(posedge clk) disable iff (rst) tables_in_use |-> ($stable(ll_len) && $stable(d_len)));

endmodule

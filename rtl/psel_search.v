// The search finds two match candidates for every position of a segment, at
// two cycles a position. Each position reads its head bucket and writes it
// back with itself as the newest entry in the next cycle, then reads both
// candidates' 64-byte spans from the two window copies, rotates them and
// counts the leading bytes equal to its own. The own bytes come from copy 0 in
// the cycles between candidate reads and also hold the hash bytes of the
// position two places on. Records go into the candidate buffer two positions
// a word.
module psel_search #(
  parameter MAX_MATCH = 32
) (
  input          clk,
  input          rst,

  input          clear_start,
  input          search_start,
  input  [2:0]   search_seg,

  output         win0_even_ce,
  output [5:0]   win0_even_addr,
  input  [255:0] win0_even_rdata,
  output         win0_odd_ce,
  output [5:0]   win0_odd_addr,
  input  [255:0] win0_odd_rdata,
  output         win1_even_ce,
  output [5:0]   win1_even_addr,
  input  [255:0] win1_even_rdata,
  output         win1_odd_ce,
  output [5:0]   win1_odd_addr,
  input  [255:0] win1_odd_rdata,

  output         head_ce,
  output         head_we,
  output [7:0]   head_addr,
  output [63:0]  head_wdata,
  input  [63:0]  head_rdata,

  output         cand_we,
  output [7:0]   cand_addr,
  output [127:0] cand_wdata,

  output         clear_done,
  output         search_done
);

  localparam       SPAN_BITS  = 8 * MAX_MATCH;
  localparam [5:0] MAX_LENGTH = MAX_MATCH[5:0];

  // Schedule, in cycles of step_q (0 is the cycle after search_start). Own
  // reads issue in odd steps 1 to 1027 for positions -2 to 511 of the
  // segment. Position i reads its bucket in step 2i+4, writes it in 2i+5,
  // reads its candidates in 2i+6 and writes its record in step 2i+11.
  localparam OWN_LAST     = 11'd1026;
  localparam HEAD_FIRST   = 11'd4;
  localparam HEAD_LAST    = 11'd1027;
  localparam RECORD_FIRST = 11'd11;
  localparam RECORD_LAST  = 11'd1033;

  reg                 searching_q;
  reg                 clearing_q;
  reg  [10:0]         step_q;
  reg                 clear_done_q;
  reg                 search_done_q;

  reg  [11:0]         next_own_q;
  reg  [11:0]         own_position_q;
  reg                 hash_clip_q;
  reg  [8:0]          hash_q;

  reg                 win0_ce_q;
  reg  [5:0]          win0_even_addr_q;
  reg  [5:0]          win0_odd_addr_q;
  reg                 win1_ce_q;
  reg  [5:0]          win1_even_addr_q;
  reg  [5:0]          win1_odd_addr_q;

  reg  [12:0]         cand0_entry_q;
  reg  [12:0]         cand1_entry_q;
  reg  [11:0]         dist0_a_q;
  reg  [11:0]         dist1_a_q;
  reg                 valid0_a_q;
  reg                 valid1_a_q;
  reg  [11:0]         dist0_b_q;
  reg  [11:0]         dist1_b_q;
  reg  [4:0]          dcode0_b_q;
  reg  [4:0]          dcode1_b_q;
  reg                 valid0_b_q;
  reg                 valid1_b_q;

  reg  [511:0]        span0_q;
  reg  [511:0]        span1_q;
  reg  [5:0]          rotate0_q;
  reg  [5:0]          rotate1_q;
  reg  [SPAN_BITS-1:0] own_q;
  reg  [SPAN_BITS-1:0] cand0_bytes_q;
  reg  [SPAN_BITS-1:0] cand1_bytes_q;
  reg  [MAX_MATCH-1:0] equal0_q;
  reg  [MAX_MATCH-1:0] equal1_q;
  reg  [7:0]          literal_q;

  reg  [8:0]          record_index_q;
  reg  [5:0]          len0_q;
  reg  [5:0]          len1_q;
  reg  [11:0]         dist0_q;
  reg  [11:0]         dist1_q;
  reg  [4:0]          dcode0_q;
  reg  [4:0]          dcode1_q;
  reg  [53:0]         even_record_q;

  // Step decode
  wire odd_step     = step_q[0];
  wire even_active  = searching_q & ~odd_step;
  wire odd_active   = searching_q & odd_step;
  wire own_issue    = even_active & (step_q <= OWN_LAST);
  wire head_window  = searching_q & (step_q >= HEAD_FIRST) & (step_q <= HEAD_LAST);
  wire head_write   = head_window & odd_step;
  wire record_step  = odd_active & (step_q >= RECORD_FIRST) & (step_q <= RECORD_LAST);
  wire search_end   = searching_q & (step_q == RECORD_LAST);
  wire clear_end    = clearing_q & (step_q[7:0] == 8'd255);

  // Sequencing
  always @(posedge clk) begin
    if (rst) begin
      searching_q <= 1'b0;
      clearing_q <= 1'b0;
      step_q <= 11'd0;
      clear_done_q <= 1'b0;
      search_done_q <= 1'b0;
    end else begin
      if (search_start)
        searching_q <= 1'b1;
      else if (search_end)
        searching_q <= 1'b0;
      if (clear_start)
        clearing_q <= 1'b1;
      else if (clear_end)
        clearing_q <= 1'b0;
      if (search_start || clear_start)
        step_q <= 11'd0;
      else if (searching_q || clearing_q)
        step_q <= step_q + 11'd1;
      clear_done_q <= clear_end;
      search_done_q <= search_end;
    end
  end

  // Own position counter
  always @(posedge clk) begin
    if (search_start)
      next_own_q <= {search_seg, 9'd0} - 12'd2;
    else if (even_active)
      next_own_q <= next_own_q + 12'd1;
    if (even_active)
      own_position_q <= next_own_q;
  end

  // Hash bytes beyond 4095 read as 0. Only position 4093 can see this in a
  // record (its limit is 3 bytes), so we clear its fourth byte alone and let
  // 4094 and 4095 hash the wrapped bytes. In the step before the rotation
  // that yields the hash of position p, next_own_q holds p - 1.
  always @(posedge clk) begin
    if (even_active)
      hash_clip_q <= next_own_q == 12'd4092;
  end

  // Head bucket of this position
  wire [15:0] newest         = hash_q[0] ? head_rdata[47:32] : head_rdata[15:0];
  wire        older_valid    = hash_q[0] ? head_rdata[63] : head_rdata[31];
  wire [11:0] older_position = hash_q[0] ? head_rdata[59:48] : head_rdata[27:16];
  wire [15:0] new_entry      = {1'b1, 3'b0, own_position_q};
  wire [31:0] new_bucket     = {newest, new_entry};
  wire [63:0] head_word      = hash_q[0] ? {new_bucket, head_rdata[31:0]} : {head_rdata[63:32], new_bucket};

  assign head_ce    = clearing_q | head_window;
  assign head_we    = clearing_q | head_write;
  assign head_addr  = clearing_q ? step_q[7:0] : hash_q[8:1];
  assign head_wdata = clearing_q ? 64'd0 : head_word;

  // Window addresses, registered. Line j of a span sits at address j/2 of
  // its macro and line j+1 at (j+1)/2 of the other. Line 128 wraps to line 0,
  // whose bytes never reach a record because the length limit and the hash
  // clip mask them.
  wire [6:0] own_line   = next_own_q[11:5];
  wire [6:0] cand0_line = newest[11:5];
  wire [6:0] cand1_line = older_position[11:5];

  always @(posedge clk) begin
    if (rst) begin
      win0_ce_q <= 1'b0;
      win1_ce_q <= 1'b0;
    end else begin
      win0_ce_q <= own_issue | (head_write & newest[15]);
      win1_ce_q <= head_write & older_valid;
    end
  end

  always @(posedge clk) begin
    if (own_issue) begin
      win0_even_addr_q <= own_line[6:1] + {5'd0, own_line[0]};
      win0_odd_addr_q <= own_line[6:1];
    end else if (head_write) begin
      win0_even_addr_q <= cand0_line[6:1] + {5'd0, cand0_line[0]};
      win0_odd_addr_q <= cand0_line[6:1];
    end
    if (head_write) begin
      win1_even_addr_q <= cand1_line[6:1] + {5'd0, cand1_line[0]};
      win1_odd_addr_q <= cand1_line[6:1];
    end
  end

  assign win0_even_ce   = win0_ce_q;
  assign win0_odd_ce    = win0_ce_q;
  assign win0_even_addr = win0_even_addr_q;
  assign win0_odd_addr  = win0_odd_addr_q;
  assign win1_even_ce   = win1_ce_q;
  assign win1_odd_ce    = win1_ce_q;
  assign win1_even_addr = win1_even_addr_q;
  assign win1_odd_addr  = win1_odd_addr_q;

  // Candidates and distances
  always @(posedge clk) begin
    if (head_write) begin
      cand0_entry_q <= {newest[15], newest[11:0]};
      cand1_entry_q <= {older_valid, older_position};
    end
    if (even_active) begin
      dist0_a_q <= own_position_q - cand0_entry_q[11:0];
      dist1_a_q <= own_position_q - cand1_entry_q[11:0];
      valid0_a_q <= cand0_entry_q[12];
      valid1_a_q <= cand1_entry_q[12];
      dist0_b_q <= dist0_a_q;
      dist1_b_q <= dist1_a_q;
      dcode0_b_q <= distance_code(dist0_a_q);
      dcode1_b_q <= distance_code(dist1_a_q);
      valid0_b_q <= valid0_a_q;
      valid1_b_q <= valid1_a_q;
    end
  end

  // Span registers and rotators. Copy 0 alternates between own spans (loaded
  // in even steps) and candidate 0 spans (odd steps), so one rotator serves
  // both. The even macro's line is the low half of the circular span.
  always @(posedge clk) begin
    if (searching_q) begin
      span0_q <= {win0_odd_rdata, win0_even_rdata};
      span1_q <= {win1_odd_rdata, win1_even_rdata};
      rotate0_q <= odd_step ? cand0_entry_q[5:0] : own_position_q[5:0];
      rotate1_q <= cand1_entry_q[5:0];
    end
  end

  wire [SPAN_BITS-1:0] span0_bytes = rotate_span(span0_q, rotate0_q);
  wire [SPAN_BITS-1:0] span1_bytes = rotate_span(span1_q, rotate1_q);

  // Hash of the position two ahead of this own span
  wire [7:0] hash_byte0 = span0_bytes[23:16];
  wire [7:0] hash_byte1 = span0_bytes[31:24];
  wire [7:0] hash_byte2 = span0_bytes[39:32];
  wire [7:0] hash_byte3 = span0_bytes[47:40] & {8{~hash_clip_q}};
  wire [8:0] hash = {1'b0, hash_byte0} ^ rol9(hash_byte1, 4'd3) ^ rol9(hash_byte2, 4'd6) ^ rol9(hash_byte3, 4'd1);

  always @(posedge clk) begin
    if (odd_active) begin
      own_q <= span0_bytes;
      hash_q <= hash;
    end
    if (even_active) begin
      cand0_bytes_q <= span0_bytes;
      cand1_bytes_q <= span1_bytes;
    end
  end

  // Byte compare
  wire [MAX_MATCH-1:0] equal0;
  wire [MAX_MATCH-1:0] equal1;
  wire [MAX_MATCH-1:0] in_segment;

  genvar g;
  generate
    for (g = 0; g < MAX_MATCH; g = g + 1) begin : byte_lane
      assign equal0[g] = cand0_bytes_q[8*g +: 8] == own_q[8*g +: 8];
      assign equal1[g] = cand1_bytes_q[8*g +: 8] == own_q[8*g +: 8];
      assign in_segment[g] = ({1'b0, record_index_q} + g) < 10'd512;
    end
  endgenerate

  always @(posedge clk) begin
    if (odd_active) begin
      equal0_q <= equal0;
      equal1_q <= equal1;
      literal_q <= own_q[7:0];
    end
  end

  // Length count. A byte counts while it and all before it are equal and it
  // lies inside the segment, and a count below 3 is no match.
  wire [5:0] count0 = leading_ones(equal0_q & in_segment);
  wire [5:0] count1 = leading_ones(equal1_q & in_segment);
  wire       match0 = valid0_b_q & (count0 >= 6'd3);
  wire       match1 = valid1_b_q & (count1 >= 6'd3);

  always @(posedge clk) begin
    if (even_active) begin
      len0_q <= match0 ? count0 : 6'd0;
      len1_q <= match1 ? count1 : 6'd0;
      dist0_q <= match0 ? dist0_b_q : 12'd0;
      dist1_q <= match1 ? dist1_b_q : 12'd0;
      dcode0_q <= match0 ? dcode0_b_q : 5'd0;
      dcode1_q <= match1 ? dcode1_b_q : 5'd0;
    end
  end

  // Record write, two positions a word
  wire [53:0] record = {dcode1_q, dcode0_q, dist1_q, len1_q, dist0_q, len0_q, literal_q};

  always @(posedge clk) begin
    if (search_start)
      record_index_q <= 9'd0;
    else if (record_step)
      record_index_q <= record_index_q + 9'd1;
    if (odd_active)
      even_record_q <= record;
  end

  assign cand_we    = record_step & record_index_q[0];
  assign cand_addr  = record_index_q[8:1];
  assign cand_wdata = {10'd0, record, 10'd0, even_record_q};

  assign clear_done  = clear_done_q;
  assign search_done = search_done_q;

  // Rotate a byte, zero-extended to 9 bits, left by amount
  function [8:0] rol9;
    input [7:0] value;
    input [3:0] amount;
    begin
      rol9 = ({1'b0, value} << amount) | ({1'b0, value} >> (4'd9 - amount));
    end
  endfunction

  // Bytes amount to amount+MAX_MATCH-1 of a circular 64-byte span, as a
  // barrel shifter that keeps only the bytes the later levels need
  function [SPAN_BITS-1:0] rotate_span;
    input [511:0] span;
    input [5:0]   amount;
    reg   [8*MAX_MATCH+247:0] shift32;
    reg   [8*MAX_MATCH+119:0] shift16;
    reg   [8*MAX_MATCH+55:0]  shift8;
    reg   [8*MAX_MATCH+23:0]  shift4;
    reg   [8*MAX_MATCH+7:0]   shift2;
    begin
      shift32 = amount[5] ? {span[8*MAX_MATCH-9:0], span[511:256]} : span[8*MAX_MATCH+247:0];
      shift16 = amount[4] ? shift32[8*MAX_MATCH+247:128] : shift32[8*MAX_MATCH+119:0];
      shift8 = amount[3] ? shift16[8*MAX_MATCH+119:64] : shift16[8*MAX_MATCH+55:0];
      shift4 = amount[2] ? shift8[8*MAX_MATCH+55:32] : shift8[8*MAX_MATCH+23:0];
      shift2 = amount[1] ? shift4[8*MAX_MATCH+23:16] : shift4[8*MAX_MATCH+7:0];
      rotate_span = amount[0] ? shift2[8*MAX_MATCH+7:8] : shift2[8*MAX_MATCH-1:0];
    end
  endfunction

  // Deflate distance code of a distance from 1 to 4095
  function [4:0] distance_code;
    input [11:0] distance;
    reg   [11:0] offset;
    integer      bit_index;
    begin
      offset = distance - 12'd1;
      distance_code = {3'd0, offset[1:0]};
      for (bit_index = 2; bit_index < 12; bit_index = bit_index + 1)
        if (offset[bit_index])
          distance_code = 2 * bit_index[4:0] + {4'd0, offset[bit_index-1]};
    end
  endfunction

  // Number of leading ones from bit 0, by prefix AND and one-hot to binary
  function [5:0] leading_ones;
    input [MAX_MATCH-1:0] bits;
    reg   [MAX_MATCH:0]   prefix;
    integer               n;
    begin
      prefix[0] = 1'b1;
      for (n = 0; n < MAX_MATCH; n = n + 1)
        prefix[n+1] = prefix[n] & bits[n];
      leading_ones = 6'd0;
      for (n = 0; n < MAX_MATCH; n = n + 1)
        if (prefix[n] && !bits[n])
          leading_ones = leading_ones | n[5:0];
      if (prefix[MAX_MATCH])
        leading_ones = MAX_LENGTH;
    end
  endfunction

  // Hazard checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(search_start && (searching_q || clearing_q || clear_start)));
      assert (!(clear_start && (searching_q || clearing_q)));
    end
  end

  // A bucket read is followed at once by its write to the same word, so the
  // next position always reads the bucket after this one's update.
  always @(posedge clk) begin
    if (!rst && !$past(rst) && $past(head_ce && !head_we))
      assert (head_ce && head_we && (head_addr == $past(head_addr)));
  end

endmodule

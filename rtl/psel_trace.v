// Forward trace of one segment's parse. We prefetch the choice words into a
// ring of five words, so the position loop reads flops only and never waits
// on the memory. A literal takes one cycle and a match two, one for each
// count. Every count is a read-modify-write of the segment histogram (pass A)
// or the page histogram (pass B), and in pass B the tokens go to tokout.
module psel_trace (
  input  wire         clk,
  input  wire         rst,

  input  wire         trace_start,
  input  wire         trace_pass,
  input  wire         trace_first_seg,
  input  wire         trace_last_seg,
  output reg          trace_done,

  output wire         choice_ce,
  output wire [5:0]   choice_addr,
  input  wire         choice_grant,
  input  wire [63:0]  choice_rdata,

  output wire         cand_ce,
  output wire [7:0]   cand_addr,
  input  wire [127:0] cand_rdata,

  output wire         seg_hist_rd_en,
  output wire [5:0]   seg_hist_rd_addr,
  input  wire [63:0]  seg_hist_rd_data,
  output wire         seg_hist_wr_en,
  output wire [5:0]   seg_hist_wr_addr,
  output wire [63:0]  seg_hist_wr_data,

  output wire         page_hist_rd_en,
  output wire [6:0]   page_hist_rd_addr,
  input  wire [63:0]  page_hist_rd_data,
  output wire         page_hist_wr_en,
  output wire [6:0]   page_hist_wr_addr,
  output wire [63:0]  page_hist_wr_data,

  output wire         tok_valid_out,
  output wire [31:0]  tok_data_out,
  output wire         tok_last_out,
  input  wire         tok_ready_in,
  output wire         page_token,

  output reg  [9:0]   seg_tokens,
  output reg  [9:0]   seg_matches
);

  localparam KIND_LITERAL  = 2'd0;
  localparam KIND_LENGTH   = 2'd1;
  localparam KIND_DISTANCE = 2'd2;

  // Run state
  reg        active;
  reg        pass_b;
  reg        first_seg;
  reg        last_seg;
  reg        token_seen;

  // Prefetch buffer, a ring of five slots from head_slot
  reg [63:0] choice_buffer [0:4];
  reg [2:0]  head_slot;
  reg [2:0]  tail_slot;
  reg [2:0]  fill_slot;
  reg [2:0]  valid_words;
  reg        fetch_pending;
  reg [6:0]  fetch_word;

  // Position loop
  reg [9:0]  position;
  reg        match_second;
  reg [5:0]  match_length;
  reg        match_candidate;

  // Count pipeline
  reg        stage1_valid;
  reg [1:0]  stage1_kind;
  reg        stage1_odd;
  reg        stage1_candidate;
  reg [5:0]  stage1_length;
  reg        stage1_token;
  reg        stage1_first;
  reg        stage1_last;
  reg        stage2_valid;
  reg [8:0]  stage2_index;
  reg        stage3_valid;
  reg [6:0]  stage3_word;
  reg [4:0]  stage3_lane;
  reg        stage3_forward;
  reg [63:0] written_word;

  // Choice prefetch
  wire [3:0] allocated_words = {1'b0, valid_words} + {3'b000, fetch_pending};
  wire       fetch_granted = choice_ce & choice_grant;

  assign choice_ce = active & ~fetch_word[6] & (allocated_words < 4'd5);
  assign choice_addr = fetch_word[5:0];

  // Next position
  reg  [63:0] head_word;
  wire [7:0]  head_choice = head_word[{position[2:0], 3'b000} +: 8];
  wire        head_valid = (valid_words != 3'd0);
  wire [5:0]  jump_sum = {3'b000, position[2:0]} + match_length;
  wire [2:0]  jump_words = jump_sum[5:3];

  // A jump waits until every word it passes has arrived, so that a read in
  // flight never lands in a slot that is no longer in the ring.
  wire        jump_ready = (jump_words <= valid_words);
  wire        step_ready = match_second ? jump_ready : head_valid;
  wire        stage1_free = ~stage1_valid | ~stage1_token | tok_ready_in;
  wire        issue = active & ~position[9] & stage1_free & step_ready;
  wire        issue_literal = issue & ~match_second & ~head_choice[7];
  wire        issue_length = issue & ~match_second & head_choice[7];
  wire        issue_distance = issue & match_second;
  wire        advance = issue_literal | issue_distance;
  wire [5:0]  step = match_second ? match_length : 6'd1;
  wire [9:0]  next_position = position + {4'b0000, step};
  wire [2:0]  step_words = match_second ? jump_words : {2'b00, (position[2:0] == 3'd7)};
  wire [2:0]  consumed_words = advance ? step_words : 3'd0;
  wire [3:0]  head_sum = {1'b0, head_slot} + {1'b0, consumed_words};
  wire [2:0]  head_next = (head_sum >= 4'd5) ? head_sum[2:0] - 3'd5 : head_sum[2:0];
  wire [2:0]  tail_next = (tail_slot == 3'd4) ? 3'd0 : tail_slot + 3'd1;

  always @(*) begin
    case (head_slot)
      3'd0: head_word = choice_buffer[0];
      3'd1: head_word = choice_buffer[1];
      3'd2: head_word = choice_buffer[2];
      3'd3: head_word = choice_buffer[3];
      default: head_word = choice_buffer[4];
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      trace_done <= 1'b0;
    end else begin
      trace_done <= 1'b0;
      if (trace_start) begin
        active <= 1'b1;
      end else if (active & position[9] & ~stage1_valid & ~stage2_valid & ~stage3_valid) begin
        active <= 1'b0;
        trace_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (trace_start) begin
      pass_b <= trace_pass;
      first_seg <= trace_first_seg;
      last_seg <= trace_last_seg;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      head_slot <= 3'd0;
      tail_slot <= 3'd0;
      valid_words <= 3'd0;
      fetch_pending <= 1'b0;
      fetch_word <= 7'd0;
    end else if (trace_start) begin
      head_slot <= 3'd0;
      tail_slot <= 3'd0;
      valid_words <= 3'd0;
      fetch_pending <= 1'b0;
      fetch_word <= 7'd0;
    end else begin
      head_slot <= head_next;
      valid_words <= valid_words + {2'b00, fetch_pending} - consumed_words;
      fetch_pending <= fetch_granted;
      if (fetch_granted) begin
        tail_slot <= tail_next;
        fetch_word <= fetch_word + 7'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (fetch_granted) begin
      fill_slot <= tail_slot;
    end
    if (fetch_pending) begin
      choice_buffer[fill_slot] <= choice_rdata;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      position <= 10'd0;
      match_second <= 1'b0;
      token_seen <= 1'b0;
    end else if (trace_start) begin
      position <= 10'd0;
      match_second <= 1'b0;
      token_seen <= 1'b0;
    end else begin
      if (advance) begin
        position <= next_position;
        token_seen <= 1'b1;
      end
      if (issue_length) begin
        match_second <= 1'b1;
      end else if (issue_distance) begin
        match_second <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (issue_length) begin
      match_length <= head_choice[5:0];
      match_candidate <= head_choice[6];
    end
  end

  // Token and match counts of pass A, from stage 1 to keep them off the position loop
  always @(posedge clk) begin
    if (rst) begin
      seg_tokens <= 10'd0;
      seg_matches <= 10'd0;
    end else if (trace_start & ~trace_pass) begin
      seg_tokens <= 10'd0;
      seg_matches <= 10'd0;
    end else if (~pass_b & stage1_valid) begin
      if (stage1_kind != KIND_LENGTH) begin
        seg_tokens <= seg_tokens + 10'd1;
      end
      if (stage1_kind == KIND_DISTANCE) begin
        seg_matches <= seg_matches + 10'd1;
      end
    end
  end

  // Stage 1: candidate record, histogram index and token
  assign cand_ce = issue;
  assign cand_addr = position[8:1];

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (stage1_free) begin
      stage1_valid <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      stage1_kind <= match_second ? KIND_DISTANCE : (head_choice[7] ? KIND_LENGTH : KIND_LITERAL);
      stage1_odd <= position[0];
      stage1_candidate <= match_second ? match_candidate : head_choice[6];
      stage1_length <= match_second ? match_length : head_choice[5:0];
      stage1_token <= pass_b & advance;
      stage1_first <= first_seg & ~token_seen;
      stage1_last <= last_seg & next_position[9];
    end
  end

  wire [63:0] record = stage1_odd ? cand_rdata[127:64] : cand_rdata[63:0];
  wire [7:0]  literal_byte = record[7:0];
  wire [11:0] distance = stage1_candidate ? record[43:32] : record[25:14];
  wire [4:0]  distance_code = stage1_candidate ? record[53:49] : record[48:44];
  wire        literal_kind = (stage1_kind == KIND_LITERAL);
  wire [7:0]  length_minus_three = {2'b00, stage1_length} - 8'd3;
  reg  [4:0]  length_code;
  reg  [8:0]  histogram_index;

  // Length symbol minus 256
  always @(*) begin
    if (stage1_length <= 6'd10) begin
      length_code = stage1_length[4:0] - 5'd2;
    end else if (stage1_length <= 6'd18) begin
      length_code = {2'b00, length_minus_three[3:1]} + 5'd5;
    end else if (stage1_length <= 6'd30) begin
      length_code = {2'b00, length_minus_three[4:2]} + 5'd9;
    end else begin
      length_code = 5'd16;
    end
  end

  always @(*) begin
    case (stage1_kind)
      KIND_LITERAL: histogram_index = {1'b0, literal_byte};
      KIND_LENGTH: histogram_index = {4'b1000, length_code};
      default: histogram_index = {4'b1001, distance_code};
    endcase
  end

  assign tok_valid_out = stage1_valid & stage1_token;
  assign tok_last_out = stage1_last;
  assign tok_data_out = literal_kind
                      ? {stage1_first, 23'd0, literal_byte}
                      : {stage1_first, 1'b1, distance_code, length_code, distance, length_minus_three};
  assign page_token = tok_valid_out & tok_ready_in;

  // Stage 2: histogram word read
  wire [8:0] index_quotient = stage2_index / 9'd5;
  wire [8:0] index_remainder = stage2_index % 9'd5;
  wire [6:0] stage2_word = pass_b ? stage2_index[8:2] : {1'b0, index_quotient[5:0]};
  wire [2:0] stage2_lane = pass_b ? {1'b0, stage2_index[1:0]} : index_remainder[2:0];

  always @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid & stage1_free;
      stage3_valid <= stage2_valid;
    end
  end

  always @(posedge clk) begin
    if (stage1_valid & stage1_free) begin
      stage2_index <= histogram_index;
    end
  end

  // The register file returns the old word when a word is read at the edge
  // that writes it, so the count written by the previous event is forwarded.
  always @(posedge clk) begin
    if (stage2_valid) begin
      stage3_word <= stage2_word;
      stage3_lane <= 5'd1 << stage2_lane;
      stage3_forward <= stage3_valid & (stage3_word == stage2_word);
    end
  end

  assign seg_hist_rd_en = stage2_valid & ~pass_b;
  assign seg_hist_rd_addr = stage2_word[5:0];
  assign page_hist_rd_en = stage2_valid & pass_b;
  assign page_hist_rd_addr = stage2_word;

  // Stage 3: count increment and write
  wire [63:0] read_word = pass_b ? page_hist_rd_data : seg_hist_rd_data;
  wire [63:0] old_word = stage3_forward ? written_word : read_word;
  reg  [63:0] new_word;
  integer lane;

  always @(*) begin
    new_word = old_word;
    if (pass_b) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (stage3_lane[lane]) begin
          new_word[16*lane +: 16] = old_word[16*lane +: 16] + 16'd1;
        end
      end
    end else begin
      for (lane = 0; lane < 5; lane = lane + 1) begin
        if (stage3_lane[lane]) begin
          new_word[12*lane +: 12] = old_word[12*lane +: 12] + 12'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (stage3_valid) begin
      written_word <= new_word;
    end
  end

  assign seg_hist_wr_en = stage3_valid & ~pass_b;
  assign seg_hist_wr_addr = stage3_word[5:0];
  assign seg_hist_wr_data = new_word;
  assign page_hist_wr_en = stage3_valid & pass_b;
  assign page_hist_wr_addr = stage3_word;
  assign page_hist_wr_data = new_word;

endmodule

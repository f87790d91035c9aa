// Code-length tables of the cost passes and the estimate that replaces them.
//
// The 320 lengths (ll_len 0 to 287, then d_len 0 to 31) sit in one bank of
// flops behind a clock gate. A reset or fixed_load sets Deflate's fixed code.
// The estimate reads the segment histogram one word a cycle, writes the word
// back as zero, and shifts the word's five new lengths in from the top, so
// after 64 words every length has been replaced in order.
module psel_lengths (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire          fixed_load,
  input  wire          clear_start,
  output reg           clear_done,
  input  wire          est_start,
  output reg           est_done,
  input  wire [9:0]    seg_tokens,
  input  wire [9:0]    seg_matches,

  output wire [1151:0] ll_len,
  output wire [127:0]  d_len,

  output reg           seg_hist_rd_en,
  output reg  [5:0]    seg_hist_rd_addr,
  input  wire [63:0]   seg_hist_rd_data,
  output reg           seg_hist_wr_en,
  output reg  [5:0]    seg_hist_wr_addr,
  output wire [63:0]   seg_hist_wr_data
);

  // Fixed code, d_len at the top
  localparam [1279:0] FIXED_CODE = {{32{4'd5}}, {8{4'd8}}, {24{4'd7}}, {112{4'd9}}, {144{4'd8}}};

  function [3:0] floor_log2;
    input [9:0] value;
    integer position;
    begin
      floor_log2 = 4'd0;
      for (position = 1; position < 10; position = position + 1)
        if (value[position])
          floor_log2 = position[3:0];
    end
  endfunction

  // A count never exceeds its total (tokens for ll_len, matches for d_len),
  // which is below 1024, so the estimate lies between 1 and 11 and needs no
  // limit at 1 or 15. Assertions below check both.
  function [3:0] code_length;
    input [3:0] total_level;
    input [3:0] count_level;
    input       count_zero;
    begin
      if (count_zero)
        code_length = total_level + 4'd2;
      else
        code_length = total_level + 4'd1 - count_level;
    end
  endfunction

  genvar j;

  // Histogram clear, and the clearing write of each word the estimate reads
  reg clearing;

  assign seg_hist_wr_data = 64'd0;

  always @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      seg_hist_wr_en <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing & (seg_hist_wr_addr == 6'd63);
      if (clear_start) begin
        clearing <= 1'b1;
        seg_hist_wr_en <= 1'b1;
      end else if (clearing) begin
        clearing <= seg_hist_wr_addr != 6'd63;
        seg_hist_wr_en <= seg_hist_wr_addr != 6'd63;
      end else begin
        seg_hist_wr_en <= seg_hist_rd_en;
      end
    end
  end

  always @(posedge clk) begin
    if (clear_start)
      seg_hist_wr_addr <= 6'd0;
    else if (clearing)
      seg_hist_wr_addr <= seg_hist_wr_addr + 6'd1;
    else
      seg_hist_wr_addr <= seg_hist_rd_addr;
  end

  // Histogram reads
  always @(posedge clk) begin
    if (rst)
      seg_hist_rd_en <= 1'b0;
    else if (est_start)
      seg_hist_rd_en <= 1'b1;
    else if (seg_hist_rd_addr == 6'd63)
      seg_hist_rd_en <= 1'b0;
  end

  always @(posedge clk) begin
    if (est_start)
      seg_hist_rd_addr <= 6'd0;
    else if (seg_hist_rd_en)
      seg_hist_rd_addr <= seg_hist_rd_addr + 6'd1;
  end

  // Floor log2 of the five counts of the word read. While the estimate runs,
  // the write address holds the number of that word.
  reg count_valid;
  reg level_valid;
  reg [5:0] level_word;
  reg [19:0] level_count;
  reg [4:0] level_zero;

  always @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      level_valid <= 1'b0;
      est_done <= 1'b0;
    end else begin
      count_valid <= seg_hist_rd_en;
      level_valid <= count_valid;
      est_done <= level_valid & (level_word == 6'd63);
    end
  end

  generate
    for (j = 0; j < 5; j = j + 1) begin : lane
      wire [11:0] count = seg_hist_rd_data[12*j +: 12];

      always @(posedge clk) begin
        level_count[4*j +: 4] <= floor_log2(count[9:0]);
        level_zero[j] <= count[9:0] == 10'd0;
      end

      always @(posedge clk) begin
        if (!rst && count_valid)
          assert (count[11:10] == 2'b00);
      end
    end
  endgenerate

  always @(posedge clk) begin
    level_word <= seg_hist_wr_addr;
  end

  // New lengths of the word: indices 288 and up are distance codes, which
  // keep length 5 when the segment had no match.
  wire [3:0] token_level = floor_log2(seg_tokens);
  wire [3:0] match_level = floor_log2(seg_matches);
  wire no_matches = seg_matches == 10'd0;
  wire [2:0] first_distance_lane = (level_word > 6'd57) ? 3'd0 : (level_word == 6'd57) ? 3'd3 : 3'd5;
  wire [19:0] new_lengths;

  generate
    for (j = 0; j < 5; j = j + 1) begin : update
      wire distance = j >= first_distance_lane;
      wire [3:0] total_level = distance ? match_level : token_level;
      wire [3:0] estimate = code_length(total_level, level_count[4*j +: 4], level_zero[j]);

      assign new_lengths[4*j +: 4] = (distance && no_matches) ? 4'd5 : estimate;

      always @(posedge clk) begin
        if (!rst && level_valid)
          assert (level_zero[j] || level_count[4*j +: 4] <= total_level);
      end
    end
  endgenerate

  // Length table. Its clock gate is forced on in reset, so that the reset
  // to the fixed code takes effect.
  wire table_clk;
  wire load_fixed = rst | fixed_load;
  reg [1279:0] code_lengths;

  psel_icg u_icg (
    .clk         (clk),
    .enable      (load_fixed | level_valid),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  always @(posedge table_clk) begin
    if (load_fixed)
      code_lengths <= FIXED_CODE;
    else
      code_lengths <= {new_lengths, code_lengths[1279:20]};
  end

  assign ll_len = code_lengths[1151:0];
  assign d_len = code_lengths[1279:1152];

  // Checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(est_start && (seg_hist_rd_en || count_valid || level_valid || clearing)));
      assert (!(clear_start && (seg_hist_rd_en || count_valid || clearing)));
      assert (!(fixed_load && level_valid));
    end
  end

endmodule

// Page histogram read-out and clear. Words 0 to 79 are read in order, and
// each is written back to zero in the cycle its data returns. The beats go to
// the port register through a two-entry skid ring, and reads are issued only
// when there is room for their data, so the port ready reaches flops only.
module psel_histout (
  input  wire        clk,
  input  wire        rst,

  input  wire        hist_start,
  input  wire        clear_start,
  output reg         clear_done,
  output reg         hist_done,

  output wire        page_hist_rd_en,
  output wire [6:0]  page_hist_rd_addr,
  input  wire [63:0] page_hist_rd_data,
  output wire        page_hist_wr_en,
  output wire [6:0]  page_hist_wr_addr,
  output wire [63:0] page_hist_wr_data,

  output wire [63:0] hist_data,
  output wire        hist_valid,
  output wire        hist_last,
  input  wire        hist_ready
);

  localparam LAST_WORD = 7'd79;
  localparam END_OF_BLOCK_WORD = 7'd64;

  reg        clearing;
  reg [6:0]  clear_word;
  reg        reading;
  reg [6:0]  read_word;
  reg        read_pending;
  reg [6:0]  pending_word;
  reg        out_valid;
  reg [63:0] out_data;
  reg        out_last;
  reg [63:0] skid_data [0:1];
  reg        skid_last [0:1];
  reg [1:0]  skid_count;
  reg        skid_read;
  reg        skid_write;

  // Read issue
  wire [2:0] claimed = {2'b00, out_valid} + {1'b0, skid_count} + {2'b00, read_pending};
  wire       read_issue = reading & (claimed < 3'd3);

  assign page_hist_rd_en = read_issue;
  assign page_hist_rd_addr = read_word;

  always @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (hist_start) begin
        reading <= 1'b1;
      end else if (read_issue & (read_word == LAST_WORD)) begin
        reading <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (hist_start) begin
      read_word <= 7'd0;
    end else if (read_issue) begin
      read_word <= read_word + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (read_issue) begin
      pending_word <= read_word;
    end
  end

  // Clear at page start
  always @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clearing & (clear_word == LAST_WORD)) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (clear_start) begin
      clear_word <= 7'd0;
    end else if (clearing) begin
      clear_word <= clear_word + 7'd1;
    end
  end

  // Each word read out is written back to zero
  assign page_hist_wr_en = clearing | read_pending;
  assign page_hist_wr_addr = clearing ? clear_word : pending_word;
  assign page_hist_wr_data = 64'd0;

  // Output register and skid ring
  wire        out_free = ~out_valid | hist_ready;
  wire        skid_any = (skid_count != 2'd0);
  wire        skid_to_out = out_free & skid_any;
  wire        beat_to_out = read_pending & out_free & ~skid_any;
  wire        beat_to_skid = read_pending & ~beat_to_out;
  wire [15:0] first_count = (pending_word == END_OF_BLOCK_WORD) ? 16'd1 : page_hist_rd_data[15:0];
  wire [63:0] beat = {page_hist_rd_data[63:16], first_count};
  wire        beat_last = (pending_word == LAST_WORD);

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      hist_done <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_any | read_pending;
      end
      skid_count <= skid_count + {1'b0, beat_to_skid} - {1'b0, skid_to_out};
      if (beat_to_skid) begin
        skid_write <= ~skid_write;
      end
      if (skid_to_out) begin
        skid_read <= ~skid_read;
      end
      hist_done <= hist_valid & hist_ready & out_last;
    end
  end

  // Every beat is written into the ring, and the write pointer moves on only
  // when the beat stays there, so the ring does not wait for the port ready.
  always @(posedge clk) begin
    if (read_pending) begin
      skid_data[skid_write] <= beat;
      skid_last[skid_write] <= beat_last;
    end
  end

  always @(posedge clk) begin
    if (skid_to_out) begin
      out_data <= skid_data[skid_read];
    end else if (beat_to_out) begin
      out_data <= beat;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (skid_to_out) begin
      out_last <= skid_last[skid_read];
    end else if (beat_to_out) begin
      out_last <= beat_last;
    end
  end

  // Valid is gated by the synchronized reset, as at the other stream ports
  assign hist_valid = out_valid & ~rst;
  assign hist_data = out_data;
  assign hist_last = out_last;

endmodule

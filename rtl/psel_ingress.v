// Ingress takes the page stream, checks its framing and writes each pair of
// beats as one line into both window copies. A page_last before beat 255 drops
// the page, and a beat 255 without page_last drops it with every beat up to
// the next page_last. Once beat 255 is taken with page_last, page_ready stays
// low until load_enable has fallen and risen again.
module psel_ingress (
  input          clk,
  input          rst,

  input  [127:0] page_data,
  input          page_valid,
  input          page_last,
  output         page_ready,

  input          load_enable,

  output         win_we,
  output [6:0]   win_line,
  output [255:0] win_wdata,

  output         load_done,
  output         frame_error,
  output         first_beat
);

  reg         ready_q;
  reg         full_q;
  reg         dropping_q;
  reg [7:0]   beat_q;
  reg         write_q;
  reg         load_done_q;
  reg         frame_error_q;
  reg         first_beat_q;
  reg [127:0] even_beat_q;
  reg [127:0] odd_beat_q;
  reg [6:0]   line_q;

  // Beat decode
  wire take         = page_valid & page_ready;
  wire page_take    = take & ~dropping_q;
  wire last_beat    = beat_q == 8'd255;
  wire page_done    = page_take & last_beat & page_last;
  wire early_last   = page_take & ~last_beat & page_last;
  wire missing_last = page_take & last_beat & ~page_last;
  wire stream_last  = take & page_last;

  // Gated by the synchronizer output as well, so page_ready falls as soon as
  // rst rises and no beat is taken at the edge where the reset is taken.
  assign page_ready = ready_q & ~rst;

  // Handshake and framing
  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      full_q <= 1'b0;
      dropping_q <= 1'b0;
      beat_q <= 8'd0;
    end else begin
      ready_q <= load_enable & ~full_q & ~page_done;
      if (page_done)
        full_q <= 1'b1;
      else if (!load_enable)
        full_q <= 1'b0;
      if (missing_last)
        dropping_q <= 1'b1;
      else if (stream_last)
        dropping_q <= 1'b0;
      if (page_take)
        beat_q <= page_last ? 8'd0 : beat_q + 8'd1;
    end
  end

  // Event pulses
  always @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      load_done_q <= 1'b0;
      frame_error_q <= 1'b0;
      first_beat_q <= 1'b0;
    end else begin
      write_q <= page_take & beat_q[0];
      load_done_q <= page_done;
      frame_error_q <= early_last | missing_last;
      first_beat_q <= page_take & (beat_q == 8'd0);
    end
  end

  // Line assembly
  always @(posedge clk) begin
    if (page_take && !beat_q[0])
      even_beat_q <= page_data;
    if (page_take && beat_q[0])
      odd_beat_q <= page_data;
    if (page_take && beat_q[0])
      line_q <= beat_q[7:1];
  end

  assign win_we      = write_q;
  assign win_line    = line_q;
  assign win_wdata   = {odd_beat_q, even_beat_q};
  assign load_done   = load_done_q;
  assign frame_error = frame_error_q;
  assign first_beat  = first_beat_q;

endmodule

// Page and segment sequencing. The page loads while the head table and both
// histograms are cleared, then each segment runs cost A, trace A, the
// estimate, cost B and trace B, with trace B beside cost A of the next
// segment. Progress is kept as step counts (step 2s+p is segment s, pass p),
// and each unit starts as soon as the steps it depends on are done.
module psel_seq (
  input  wire       clk,
  input  wire       rst,

  // Page load
  output reg        load_enable,
  input  wire       first_beat,
  input  wire       load_done,
  input  wire       frame_error,
  output reg        clear_start,
  output reg        fixed_load,
  input  wire       search_clear_done,
  input  wire       lengths_clear_done,
  input  wire       hist_clear_done,

  // Search
  output reg        search_start,
  output wire [2:0] search_seg,
  input  wire       search_done,

  // Cost pass
  output reg        cost_start,
  output wire       cost_buffer,
  input  wire       cost_done,

  // Trace and estimate
  output reg        trace_start,
  output wire       trace_pass,
  output wire       trace_buffer,
  output wire       trace_first_seg,
  output wire       trace_last_seg,
  input  wire       trace_done,
  output reg        est_start,
  input  wire       est_done,

  // Histogram read-out, after the last token has left
  input  wire       tok_idle,
  output reg        hist_start,
  input  wire       hist_done,

  // Status
  output wire       busy,
  output reg        loading,
  output wire [2:0] segment,
  output wire       page_done
);

  reg       page_loaded;
  reg [2:0] clear_pending;
  reg [3:0] search_count;
  reg       search_running;
  reg [4:0] cost_step;
  reg       cost_running;
  reg [4:0] trace_step;
  reg       trace_running;
  reg       est_running;
  reg       hist_running;

  assign search_seg = search_count[2:0];
  assign cost_buffer = cost_step[1];
  assign trace_pass = trace_step[0];
  assign trace_buffer = trace_step[1];
  assign trace_first_seg = (trace_step[4:1] == 4'd0);
  assign trace_last_seg = (trace_step[4:1] == 4'd7);
  assign page_done = hist_done;

  // Start conditions
  wire parse_ready = page_loaded & (clear_pending == 3'b000);
  // The search of segment n reuses the candidate buffer of segment n-2
  wire search_buffer_free = (search_count < 4'd2) | ({1'b0, trace_step} + 6'd2 >= {1'b0, search_count, 1'b0});
  wire search_go = parse_ready & ~search_running & ~search_start & ~search_count[3] & search_buffer_free;
  wire cost_ready = cost_step[0] ? (trace_step >= cost_step) : (search_count > {1'b0, cost_step[3:1]});
  wire cost_go = parse_ready & ~cost_running & ~cost_start & ~cost_step[4] & cost_ready;
  wire trace_go = parse_ready & ~trace_running & ~trace_start & ~est_start & ~est_running & ~trace_step[4]
                & (cost_step > trace_step);
  wire hist_go = parse_ready & trace_step[4] & tok_idle & ~hist_running;

  // Page load and clears
  always @(posedge clk) begin
    if (rst) begin
      load_enable <= 1'b1;
      clear_start <= 1'b1;
      fixed_load <= 1'b1;
      page_loaded <= 1'b0;
      clear_pending <= 3'b000;
    end else begin
      clear_start <= hist_done;
      fixed_load <= hist_done;
      if (hist_done) begin
        load_enable <= 1'b1;
        page_loaded <= 1'b0;
      end else if (load_enable & load_done) begin
        load_enable <= 1'b0;
        page_loaded <= 1'b1;
      end
      if (clear_start) begin
        clear_pending <= 3'b111;
      end else begin
        clear_pending <= clear_pending & ~{hist_clear_done, lengths_clear_done, search_clear_done};
      end
    end
  end

  // Search of each segment in turn
  always @(posedge clk) begin
    if (rst) begin
      search_count <= 4'd0;
      search_running <= 1'b0;
      search_start <= 1'b0;
    end else begin
      search_start <= search_go;
      if (hist_done) begin
        search_count <= 4'd0;
      end else if (search_done) begin
        search_count <= search_count + 4'd1;
      end
      if (search_start) begin
        search_running <= 1'b1;
      end else if (search_done) begin
        search_running <= 1'b0;
      end
    end
  end

  // Cost passes
  always @(posedge clk) begin
    if (rst) begin
      cost_step <= 5'd0;
      cost_running <= 1'b0;
      cost_start <= 1'b0;
    end else begin
      cost_start <= cost_go;
      if (hist_done) begin
        cost_step <= 5'd0;
      end else if (cost_done) begin
        cost_step <= cost_step + 5'd1;
      end
      if (cost_start) begin
        cost_running <= 1'b1;
      end else if (cost_done) begin
        cost_running <= 1'b0;
      end
    end
  end

  // Traces, with the estimate after each pass A
  always @(posedge clk) begin
    if (rst) begin
      trace_step <= 5'd0;
      trace_running <= 1'b0;
      trace_start <= 1'b0;
      est_running <= 1'b0;
      est_start <= 1'b0;
    end else begin
      trace_start <= trace_go;
      est_start <= trace_done & ~trace_pass;
      if (hist_done) begin
        trace_step <= 5'd0;
      end else if ((trace_done & trace_pass) | est_done) begin
        trace_step <= trace_step + 5'd1;
      end
      if (trace_start) begin
        trace_running <= 1'b1;
      end else if (trace_done) begin
        trace_running <= 1'b0;
      end
      if (est_start) begin
        est_running <= 1'b1;
      end else if (est_done) begin
        est_running <= 1'b0;
      end
    end
  end

  // Histogram read-out after trace B of the last segment
  always @(posedge clk) begin
    if (rst) begin
      hist_running <= 1'b0;
      hist_start <= 1'b0;
    end else begin
      hist_start <= hist_go & ~hist_start;
      if (hist_start) begin
        hist_running <= 1'b1;
      end else if (hist_done) begin
        hist_running <= 1'b0;
      end
    end
  end

  // Status
  always @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
    end else if (load_done | frame_error) begin
      loading <= 1'b0;
    end else if (first_beat) begin
      loading <= 1'b1;
    end
  end

  assign busy = loading | page_loaded;
  assign segment = trace_step[4] ? 3'd7 : trace_step[3:1];

endmodule

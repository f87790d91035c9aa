// Top of psel, one Deflate optimal-parse engine with its register ring node.
// It holds the reset synchronizers, the ten memories and the muxes that share
// their ports between the units. Ownership follows the page schedule, and
// assertions check that no port is claimed by two units in one cycle.
module psel #(
  parameter MAX_MATCH = 32
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [127:0] page_data,
  input  wire         page_valid,
  input  wire         page_last,
  output wire         page_ready,

  output wire [31:0]  tok_data,
  output wire         tok_valid,
  output wire         tok_last,
  input  wire         tok_ready,

  output wire [63:0]  hist_data,
  output wire         hist_valid,
  output wire         hist_last,
  input  wire         hist_ready,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in_valid,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [31:0]  ring_out_data,

  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Reset synchronizers
  wire rst;
  wire ring_rst;
  wire ring_rst_clk;
  wire engine_rst_ring;

  psel_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  psel_reset_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  psel_reset_sync u_ring_rst_sync_clk (
    .clk      (clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst_clk)
  );

  psel_reset_sync u_rst_sync_ring (
    .clk      (ring_clk),
    .rst_n_in (rst_n),
    .rst      (engine_rst_ring)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Sequencer
  wire       load_enable;
  wire       first_beat;
  wire       load_done;
  wire       frame_error;
  wire       clear_start;
  wire       fixed_load;
  wire       search_clear_done;
  wire       lengths_clear_done;
  wire       hist_clear_done;
  wire       search_start;
  wire [2:0] search_seg;
  wire       search_done;
  wire       cost_start;
  wire       cost_buffer;
  wire       cost_done;
  wire       trace_start;
  wire       trace_pass;
  wire       trace_buffer;
  wire       trace_first_seg;
  wire       trace_last_seg;
  wire       trace_done;
  wire       est_start;
  wire       est_done;
  wire       tok_idle;
  wire       hist_start;
  wire       hist_done;
  wire       busy;
  wire       loading;
  wire [2:0] segment;
  wire       page_done;

  psel_seq u_seq (
    .clk                (clk),
    .rst                (rst),
    .load_enable        (load_enable),
    .first_beat         (first_beat),
    .load_done          (load_done),
    .frame_error        (frame_error),
    .clear_start        (clear_start),
    .fixed_load         (fixed_load),
    .search_clear_done  (search_clear_done),
    .lengths_clear_done (lengths_clear_done),
    .hist_clear_done    (hist_clear_done),
    .search_start       (search_start),
    .search_seg         (search_seg),
    .search_done        (search_done),
    .cost_start         (cost_start),
    .cost_buffer        (cost_buffer),
    .cost_done          (cost_done),
    .trace_start        (trace_start),
    .trace_pass         (trace_pass),
    .trace_buffer       (trace_buffer),
    .trace_first_seg    (trace_first_seg),
    .trace_last_seg     (trace_last_seg),
    .trace_done         (trace_done),
    .est_start          (est_start),
    .est_done           (est_done),
    .tok_idle           (tok_idle),
    .hist_start         (hist_start),
    .hist_done          (hist_done),
    .busy               (busy),
    .loading            (loading),
    .segment            (segment),
    .page_done          (page_done)
  );

  // Page intake
  wire         win_we;
  wire [6:0]   win_line;
  wire [255:0] win_wdata;

  psel_ingress u_ingress (
    .clk         (clk),
    .rst         (rst),
    .page_data   (page_data),
    .page_valid  (page_valid),
    .page_last   (page_last),
    .page_ready  (page_ready),
    .load_enable (load_enable),
    .win_we      (win_we),
    .win_line    (win_line),
    .win_wdata   (win_wdata),
    .load_done   (load_done),
    .frame_error (frame_error),
    .first_beat  (first_beat)
  );

  // Search
  wire         win0_even_ce;
  wire [5:0]   win0_even_addr;
  wire [255:0] win0_even_rdata;
  wire         win0_odd_ce;
  wire [5:0]   win0_odd_addr;
  wire [255:0] win0_odd_rdata;
  wire         win1_even_ce;
  wire [5:0]   win1_even_addr;
  wire [255:0] win1_even_rdata;
  wire         win1_odd_ce;
  wire [5:0]   win1_odd_addr;
  wire [255:0] win1_odd_rdata;
  wire         head_ce;
  wire         head_we;
  wire [7:0]   head_addr;
  wire [63:0]  head_wdata;
  wire [63:0]  head_rdata;
  wire         search_cand_we;
  wire [7:0]   search_cand_addr;
  wire [127:0] search_cand_wdata;

  psel_search #(
    .MAX_MATCH (MAX_MATCH)
  ) u_search (
    .clk             (clk),
    .rst             (rst),
    .clear_start     (clear_start),
    .search_start    (search_start),
    .search_seg      (search_seg),
    .win0_even_ce    (win0_even_ce),
    .win0_even_addr  (win0_even_addr),
    .win0_even_rdata (win0_even_rdata),
    .win0_odd_ce     (win0_odd_ce),
    .win0_odd_addr   (win0_odd_addr),
    .win0_odd_rdata  (win0_odd_rdata),
    .win1_even_ce    (win1_even_ce),
    .win1_even_addr  (win1_even_addr),
    .win1_even_rdata (win1_even_rdata),
    .win1_odd_ce     (win1_odd_ce),
    .win1_odd_addr   (win1_odd_addr),
    .win1_odd_rdata  (win1_odd_rdata),
    .head_ce         (head_ce),
    .head_we         (head_we),
    .head_addr       (head_addr),
    .head_wdata      (head_wdata),
    .head_rdata      (head_rdata),
    .cand_we         (search_cand_we),
    .cand_addr       (search_cand_addr),
    .cand_wdata      (search_cand_wdata),
    .clear_done      (search_clear_done),
    .search_done     (search_done)
  );

  // Code lengths
  wire [1151:0] ll_len;
  wire [127:0]  d_len;
  wire [9:0]    seg_tokens;
  wire [9:0]    seg_matches;
  wire          lengths_seg_rd_en;
  wire [5:0]    lengths_seg_rd_addr;
  wire          lengths_seg_wr_en;
  wire [5:0]    lengths_seg_wr_addr;
  wire [63:0]   lengths_seg_wr_data;
  wire [63:0]   seg_hist_rd_data;

  psel_lengths u_lengths (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fixed_load       (fixed_load),
    .clear_start      (clear_start),
    .est_start        (est_start),
    .seg_tokens       (seg_tokens),
    .seg_matches      (seg_matches),
    .ll_len           (ll_len),
    .d_len            (d_len),
    .seg_hist_rd_en   (lengths_seg_rd_en),
    .seg_hist_rd_addr (lengths_seg_rd_addr),
    .seg_hist_rd_data (seg_hist_rd_data),
    .seg_hist_wr_en   (lengths_seg_wr_en),
    .seg_hist_wr_addr (lengths_seg_wr_addr),
    .seg_hist_wr_data (lengths_seg_wr_data),
    .clear_done       (lengths_clear_done),
    .est_done         (est_done)
  );

  // Cost pass
  wire         cost_cand_ce;
  wire [7:0]   cost_cand_addr;
  wire [127:0] cost_cand_rdata;
  wire         cost_choice_we;
  wire [5:0]   cost_choice_addr;
  wire [63:0]  cost_choice_wdata;

  psel_cost #(
    .MAX_MATCH (MAX_MATCH)
  ) u_cost (
    .clk          (clk),
    .rst          (rst),
    .cost_start   (cost_start),
    .cost_done    (cost_done),
    .cand_ce      (cost_cand_ce),
    .cand_addr    (cost_cand_addr),
    .cand_rdata   (cost_cand_rdata),
    .ll_len       (ll_len),
    .d_len        (d_len),
    .choice_we    (cost_choice_we),
    .choice_addr  (cost_choice_addr),
    .choice_wdata (cost_choice_wdata)
  );

  // Trace
  wire         trace_choice_ce;
  wire [5:0]   trace_choice_addr;
  wire         choice_grant;
  wire [63:0]  choice_rdata;
  wire         trace_cand_ce;
  wire [7:0]   trace_cand_addr;
  wire [127:0] trace_cand_rdata;
  wire         trace_seg_rd_en;
  wire [5:0]   trace_seg_rd_addr;
  wire         trace_seg_wr_en;
  wire [5:0]   trace_seg_wr_addr;
  wire [63:0]  trace_seg_wr_data;
  wire         trace_page_rd_en;
  wire [6:0]   trace_page_rd_addr;
  wire         trace_page_wr_en;
  wire [6:0]   trace_page_wr_addr;
  wire [63:0]  trace_page_wr_data;
  wire [63:0]  page_hist_rd_data;
  wire         trace_tok_valid;
  wire [31:0]  trace_tok_data;
  wire         trace_tok_last;
  wire         tok_ready_in;
  wire         page_token;

  psel_trace u_trace (
    .clk               (clk),
    .rst               (rst),
    .trace_start       (trace_start),
    .trace_pass        (trace_pass),
    .trace_first_seg   (trace_first_seg),
    .trace_last_seg    (trace_last_seg),
    .trace_done        (trace_done),
    .choice_ce         (trace_choice_ce),
    .choice_addr       (trace_choice_addr),
    .choice_grant      (choice_grant),
    .choice_rdata      (choice_rdata),
    .cand_ce           (trace_cand_ce),
    .cand_addr         (trace_cand_addr),
    .cand_rdata        (trace_cand_rdata),
    .seg_hist_rd_en    (trace_seg_rd_en),
    .seg_hist_rd_addr  (trace_seg_rd_addr),
    .seg_hist_rd_data  (seg_hist_rd_data),
    .seg_hist_wr_en    (trace_seg_wr_en),
    .seg_hist_wr_addr  (trace_seg_wr_addr),
    .seg_hist_wr_data  (trace_seg_wr_data),
    .page_hist_rd_en   (trace_page_rd_en),
    .page_hist_rd_addr (trace_page_rd_addr),
    .page_hist_rd_data (page_hist_rd_data),
    .page_hist_wr_en   (trace_page_wr_en),
    .page_hist_wr_addr (trace_page_wr_addr),
    .page_hist_wr_data (trace_page_wr_data),
    .tok_valid_out     (trace_tok_valid),
    .tok_data_out      (trace_tok_data),
    .tok_last_out      (trace_tok_last),
    .tok_ready_in      (tok_ready_in),
    .page_token        (page_token),
    .seg_tokens        (seg_tokens),
    .seg_matches       (seg_matches)
  );

  // Output streams
  psel_tokout u_tokout (
    .clk          (clk),
    .rst          (rst),
    .tok_valid_in (trace_tok_valid),
    .tok_data_in  (trace_tok_data),
    .tok_last_in  (trace_tok_last),
    .tok_ready_in (tok_ready_in),
    .tok_idle     (tok_idle),
    .tok_data     (tok_data),
    .tok_valid    (tok_valid),
    .tok_last     (tok_last),
    .tok_ready    (tok_ready)
  );

  wire        hist_page_rd_en;
  wire [6:0]  hist_page_rd_addr;
  wire        hist_page_wr_en;
  wire [6:0]  hist_page_wr_addr;
  wire [63:0] hist_page_wr_data;

  psel_histout u_histout (
    .clk               (clk),
    .rst               (rst),
    .hist_start        (hist_start),
    .clear_start       (clear_start),
    .clear_done        (hist_clear_done),
    .hist_done         (hist_done),
    .page_hist_rd_en   (hist_page_rd_en),
    .page_hist_rd_addr (hist_page_rd_addr),
    .page_hist_rd_data (page_hist_rd_data),
    .page_hist_wr_en   (hist_page_wr_en),
    .page_hist_wr_addr (hist_page_wr_addr),
    .page_hist_wr_data (hist_page_wr_data),
    .hist_data         (hist_data),
    .hist_valid        (hist_valid),
    .hist_last         (hist_last),
    .hist_ready        (hist_ready)
  );

  // Register map and ring node
  wire        req_toggle;
  wire        req_write;
  wire [7:0]  req_addr;
  wire [15:0] req_wdata;
  wire        ack_toggle;
  wire        rsp_error;
  wire [15:0] rsp_data;

  psel_regs u_regs (
    .clk         (clk),
    .rst         (rst),
    .ring_rst    (ring_rst_clk),
    .first_beat  (first_beat),
    .page_done   (page_done),
    .frame_error (frame_error),
    .page_token  (page_token),
    .busy        (busy),
    .loading     (loading),
    .segment     (segment),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .rsp_error   (rsp_error),
    .rsp_data    (rsp_data)
  );

  psel_ring u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .engine_rst     (engine_rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data)
  );

  // Window copies: line writes from ingress into both copies, reads by search
  wire win_write_even = win_we & ~win_line[0];
  wire win_write_odd = win_we & win_line[0];

  psel_ram_64x256 u_win0_even (
    .clk   (clk),
    .ce    (win_write_even | win0_even_ce),
    .we    (win_write_even),
    .addr  (win_write_even ? win_line[6:1] : win0_even_addr),
    .wdata (win_wdata),
    .rdata (win0_even_rdata)
  );

  psel_ram_64x256 u_win0_odd (
    .clk   (clk),
    .ce    (win_write_odd | win0_odd_ce),
    .we    (win_write_odd),
    .addr  (win_write_odd ? win_line[6:1] : win0_odd_addr),
    .wdata (win_wdata),
    .rdata (win0_odd_rdata)
  );

  psel_ram_64x256 u_win1_even (
    .clk   (clk),
    .ce    (win_write_even | win1_even_ce),
    .we    (win_write_even),
    .addr  (win_write_even ? win_line[6:1] : win1_even_addr),
    .wdata (win_wdata),
    .rdata (win1_even_rdata)
  );

  psel_ram_64x256 u_win1_odd (
    .clk   (clk),
    .ce    (win_write_odd | win1_odd_ce),
    .we    (win_write_odd),
    .addr  (win_write_odd ? win_line[6:1] : win1_odd_addr),
    .wdata (win_wdata),
    .rdata (win1_odd_rdata)
  );

  // Head table, search only
  psel_ram_256x64 u_head (
    .clk   (clk),
    .ce    (head_ce),
    .we    (head_we),
    .addr  (head_addr),
    .wdata (head_wdata),
    .rdata (head_rdata)
  );

  // Candidate buffers: search writes buffer seg % 2, cost and trace read theirs
  wire [127:0] cand0_rdata;
  wire [127:0] cand1_rdata;
  wire         cand0_write = search_cand_we & ~search_seg[0];
  wire         cand1_write = search_cand_we & search_seg[0];
  wire         cand0_cost_read = cost_cand_ce & ~cost_buffer;
  wire         cand1_cost_read = cost_cand_ce & cost_buffer;
  wire         cand0_trace_read = trace_cand_ce & ~trace_buffer;
  wire         cand1_trace_read = trace_cand_ce & trace_buffer;
  wire [7:0]   cand0_read_addr = cand0_cost_read ? cost_cand_addr : trace_cand_addr;
  wire [7:0]   cand1_read_addr = cand1_cost_read ? cost_cand_addr : trace_cand_addr;

  psel_ram_256x128 u_cand0 (
    .clk   (clk),
    .ce    (cand0_write | cand0_cost_read | cand0_trace_read),
    .we    (cand0_write),
    .addr  (cand0_write ? search_cand_addr : cand0_read_addr),
    .wdata (search_cand_wdata),
    .rdata (cand0_rdata)
  );

  psel_ram_256x128 u_cand1 (
    .clk   (clk),
    .ce    (cand1_write | cand1_cost_read | cand1_trace_read),
    .we    (cand1_write),
    .addr  (cand1_write ? search_cand_addr : cand1_read_addr),
    .wdata (search_cand_wdata),
    .rdata (cand1_rdata)
  );

  assign cost_cand_rdata = cost_buffer ? cand1_rdata : cand0_rdata;
  assign trace_cand_rdata = trace_buffer ? cand1_rdata : cand0_rdata;

  // Choices: the cost write goes first and the trace read waits
  assign choice_grant = ~cost_choice_we;

  psel_ram_128x64 u_choice (
    .clk   (clk),
    .ce    (cost_choice_we | trace_choice_ce),
    .we    (cost_choice_we),
    .addr  (cost_choice_we ? {cost_buffer, cost_choice_addr} : {trace_buffer, trace_choice_addr}),
    .wdata (cost_choice_wdata),
    .rdata (choice_rdata)
  );

  // Segment histogram: trace pass A, then the estimate
  psel_rf_64x64 u_seg_hist (
    .clk     (clk),
    .rd_en   (trace_seg_rd_en | lengths_seg_rd_en),
    .rd_addr (trace_seg_rd_en ? trace_seg_rd_addr : lengths_seg_rd_addr),
    .rd_data (seg_hist_rd_data),
    .wr_en   (trace_seg_wr_en | lengths_seg_wr_en),
    .wr_addr (trace_seg_wr_en ? trace_seg_wr_addr : lengths_seg_wr_addr),
    .wr_data (trace_seg_wr_en ? trace_seg_wr_data : lengths_seg_wr_data)
  );

  // Page histogram: trace pass B, then the read-out
  psel_rf_128x64 u_page_hist (
    .clk     (clk),
    .rd_en   (trace_page_rd_en | hist_page_rd_en),
    .rd_addr (trace_page_rd_en ? trace_page_rd_addr : hist_page_rd_addr),
    .rd_data (page_hist_rd_data),
    .wr_en   (trace_page_wr_en | hist_page_wr_en),
    .wr_addr (trace_page_wr_en ? trace_page_wr_addr : hist_page_wr_addr),
    .wr_data (trace_page_wr_en ? trace_page_wr_data : hist_page_wr_data)
  );

  // Port ownership
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(win_we && (win0_even_ce || win0_odd_ce || win1_even_ce || win1_odd_ce)));
      assert (!(cand0_write && (cand0_cost_read || cand0_trace_read)));
      assert (!(cand1_write && (cand1_cost_read || cand1_trace_read)));
      assert (!(cost_cand_ce && trace_cand_ce && (cost_buffer == trace_buffer)));
      assert (!(cost_choice_we && trace_choice_ce && choice_grant));
      assert (!(cost_choice_we && trace_choice_ce && (cost_buffer == trace_buffer)));
      assert (!((trace_seg_rd_en || trace_seg_wr_en) && (lengths_seg_rd_en || lengths_seg_wr_en)));
      assert (!((trace_page_rd_en || trace_page_wr_en) && (hist_page_rd_en || hist_page_wr_en)));
    end
  end

endmodule

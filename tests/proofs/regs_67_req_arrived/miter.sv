// Miter of the register bridge and its mutant, the access registers loaded in
// every cycle but the one after the toggle change. Each side holds both halves
// of the bridge, psel_regs on clk and psel_ring on ring_clk, joined as in
// psel.v. The two clocks and the four reset synchronizers are shared.
module bridge #(
  parameter MUTANT = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        ring_rst_clk,
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire        engine_rst_ring,
  input  wire        first_beat,
  input  wire        page_done,
  input  wire        frame_error,
  input  wire        page_token,
  input  wire        busy,
  input  wire        loading,
  input  wire [2:0]  segment,
  input  wire        ring_in_valid,
  input  wire [31:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [31:0] ring_out_data,
  output wire        fixed_pass_a
);

  wire        req_toggle;
  wire        req_write;
  wire [7:0]  req_addr;
  wire [15:0] req_wdata;
  wire        ack_toggle;
  wire        rsp_error;
  wire [15:0] rsp_data;

  generate
    if (MUTANT) begin : rf
      psel_regs_mutant regs (
        .clk          (clk),
        .rst          (rst),
        .ring_rst     (ring_rst_clk),
        .first_beat   (first_beat),
        .page_done    (page_done),
        .frame_error  (frame_error),
        .page_token   (page_token),
        .busy         (busy),
        .loading      (loading),
        .segment      (segment),
        .req_toggle   (req_toggle),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .ack_toggle   (ack_toggle),
        .rsp_error    (rsp_error),
        .rsp_data     (rsp_data),
        .fixed_pass_a (fixed_pass_a)
      );
    end else begin : rf
      psel_regs regs (
        .clk          (clk),
        .rst          (rst),
        .ring_rst     (ring_rst_clk),
        .first_beat   (first_beat),
        .page_done    (page_done),
        .frame_error  (frame_error),
        .page_token   (page_token),
        .busy         (busy),
        .loading      (loading),
        .segment      (segment),
        .req_toggle   (req_toggle),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .ack_toggle   (ack_toggle),
        .rsp_error    (rsp_error),
        .rsp_data     (rsp_data),
        .fixed_pass_a (fixed_pass_a)
      );
    end
  endgenerate

  psel_ring ring (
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

endmodule

module miter (
  input wire        clk,
  input wire        ring_clk,
  input wire        rst_n,
  input wire        ring_rst_n,
  input wire        first_beat,
  input wire        page_done,
  input wire        frame_error,
  input wire        page_token,
  input wire        busy,
  input wire        loading,
  input wire [2:0]  segment,
  input wire        ring_in_valid,
  input wire [31:0] ring_in_data
);

  // Reset synchronizers of psel.v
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

  wire        original_ring_out_valid;
  wire [31:0] original_ring_out_data;
  wire        original_fixed_pass_a;
  wire        mutant_ring_out_valid;
  wire [31:0] mutant_ring_out_data;
  wire        mutant_fixed_pass_a;

  bridge #(
    .MUTANT (0)
  ) original (
    .clk             (clk),
    .rst             (rst),
    .ring_rst_clk    (ring_rst_clk),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .engine_rst_ring (engine_rst_ring),
    .first_beat      (first_beat),
    .page_done       (page_done),
    .frame_error     (frame_error),
    .page_token      (page_token),
    .busy            (busy),
    .loading         (loading),
    .segment         (segment),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (original_ring_out_valid),
    .ring_out_data   (original_ring_out_data),
    .fixed_pass_a    (original_fixed_pass_a)
  );

  bridge #(
    .MUTANT (1)
  ) mutant (
    .clk             (clk),
    .rst             (rst),
    .ring_rst_clk    (ring_rst_clk),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .engine_rst_ring (engine_rst_ring),
    .first_beat      (first_beat),
    .page_done       (page_done),
    .frame_error     (frame_error),
    .page_token      (page_token),
    .busy            (busy),
    .loading         (loading),
    .segment         (segment),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (mutant_ring_out_valid),
    .ring_out_data   (mutant_ring_out_data),
    .fixed_pass_a    (mutant_fixed_pass_a)
  );

  // Clock edges, seen on the solver's own step. The step registers sit in
  // one delay of the global clock, all starting at 0.
  wire [511:0] step_next;
  wire [511:0] step_now;

  solver_step_delay step_registers (
    .d (step_next),
    .q (step_now)
  );

  wire       started = step_now[0];
  wire       clk_q = step_now[1];
  wire       ring_clk_q = step_now[2];
  wire       rst_n_q = step_now[3];
  wire       ring_rst_n_q = step_now[4];
  wire [2:0] clk_edges = step_now[7:5];
  wire [1:0] ring_edges = step_now[9:8];
  wire [4:0] rst_clk_edges = step_now[14:10];
  wire [2:0] rst_ring_edges = step_now[17:15];
  wire [4:0] ring_rst_clk_edges = step_now[22:18];
  wire [2:0] ring_rst_ring_edges = step_now[25:23];

  wire clk_rise = clk && !clk_q;
  wire ring_rise = ring_clk && !ring_clk_q;

  // Clock rates of the integration guide (section Clocks and resets): clk at
  // 800 MHz and ring_clk at 200 MHz, asynchronous. Between two ring_clk edges
  // there are at most five clk edges, and between two clk edges at most one
  // ring_clk edge.
  wire [2:0] clk_edges_next = ring_rise ? {2'd0, clk_rise} : (clk_rise && clk_edges != 3'd7) ? clk_edges + 3'd1 : clk_edges;
  wire [1:0] ring_edges_next = clk_rise ? {1'd0, ring_rise} : (ring_rise && ring_edges != 2'd3) ? ring_edges + 2'd1 : ring_edges;

  always @(*) begin
    assume (clk_edges <= 3'd5);
    assume (ring_edges <= 2'd1);
  end

  // Both resets low at the start. A reset must stay low for 20 ns with both
  // clocks running (interface specification, section Resets), which is 16
  // clk edges and four ring_clk edges.
  wire [4:0] rst_clk_edges_next = rst_n ? 5'd0 : (clk_rise && rst_clk_edges != 5'd31) ? rst_clk_edges + 5'd1 : rst_clk_edges;
  wire [2:0] rst_ring_edges_next = rst_n ? 3'd0 : (ring_rise && rst_ring_edges != 3'd7) ? rst_ring_edges + 3'd1 : rst_ring_edges;
  wire [4:0] ring_rst_clk_edges_next = ring_rst_n ? 5'd0 : (clk_rise && ring_rst_clk_edges != 5'd31) ? ring_rst_clk_edges + 5'd1 : ring_rst_clk_edges;
  wire [2:0] ring_rst_ring_edges_next = ring_rst_n ? 3'd0 : (ring_rise && ring_rst_ring_edges != 3'd7) ? ring_rst_ring_edges + 3'd1 : ring_rst_ring_edges;

  assign step_next = {486'd0, ring_rst_ring_edges_next, ring_rst_clk_edges_next, rst_ring_edges_next, rst_clk_edges_next,
                      ring_edges_next, clk_edges_next, ring_rst_n, rst_n, ring_clk, clk, 1'b1};

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
      assume (!ring_rst_n);
    end
    if (started && rst_n && !rst_n_q)
      assume (rst_clk_edges >= 5'd16 && rst_ring_edges >= 3'd4);
    if (started && ring_rst_n && !ring_rst_n_q)
      assume (ring_rst_clk_edges >= 5'd16 && ring_rst_ring_edges >= 3'd4);
  end

  // Both sides start in the same state, the same flops with one fault. The
  // access registers are left out of the lemma, since the fault loads them
  // at other times, and so are the registers without reset that a stray
  // access can reach.
  wire [25:0] same;
  wire [2:0] same_access;

  assign same[0] = original.rf.regs.req_seen == mutant.rf.regs.req_seen;
  assign same[1] = original.rf.regs.ack_toggle == mutant.rf.regs.ack_toggle;
  assign same[2] = original.rf.regs.pages == mutant.rf.regs.pages;
  assign same[3] = original.rf.regs.frame_errors == mutant.rf.regs.frame_errors;
  assign same[4] = original.rf.regs.scratch == mutant.rf.regs.scratch;
  assign same[5] = original.rf.regs.control_fixed_pass_a == mutant.rf.regs.control_fixed_pass_a;
  assign same[6] = original.rf.regs.cycle_run == mutant.rf.regs.cycle_run;
  assign same[7] = original.rf.regs.page_cycles == mutant.rf.regs.page_cycles;
  assign same[8] = original.rf.regs.token_run == mutant.rf.regs.token_run;
  assign same[9] = original.rf.regs.page_tokens == mutant.rf.regs.page_tokens;
  assign same[10] = original.rf.regs.u_sync_req.stage1_q == mutant.rf.regs.u_sync_req.stage1_q;
  assign same[11] = original.rf.regs.u_sync_req.stage2_q == mutant.rf.regs.u_sync_req.stage2_q;
  assign same[12] = original.ring.in_valid_q == mutant.ring.in_valid_q;
  assign same[13] = original.ring.in_data_q == mutant.ring.in_data_q;
  assign same[14] = original.ring.engine_rst_delayed == mutant.ring.engine_rst_delayed;
  assign same[15] = original.ring.pending == mutant.ring.pending;
  assign same[16] = original.ring.outstanding == mutant.ring.outstanding;
  assign same[17] = original.ring.response_error == mutant.ring.response_error;
  assign same[18] = original.ring.response_data == mutant.ring.response_data;
  assign same[19] = original.ring.req_toggle == mutant.ring.req_toggle;
  assign same[20] = original.ring.req_write == mutant.ring.req_write;
  assign same[21] = original.ring.req_addr == mutant.ring.req_addr;
  assign same[22] = original.ring.req_wdata == mutant.ring.req_wdata;
  assign same[23] = original.ring.out_valid_q == mutant.ring.out_valid_q;
  assign same[24] = original.ring.u_sync_ack.stage1_q == mutant.ring.u_sync_ack.stage1_q;
  assign same[25] = original.ring.u_sync_ack.stage2_q == mutant.ring.u_sync_ack.stage2_q;
  assign same_access[0] = original.rf.regs.access_write == mutant.rf.regs.access_write;
  assign same_access[1] = original.rf.regs.access_addr == mutant.rf.regs.access_addr;
  assign same_access[2] = original.rf.regs.access_wdata == mutant.rf.regs.access_wdata;

  always @(*) begin
    if (!started)
      assume (&same && &same_access && original.rf.regs.rsp_data == mutant.rf.regs.rsp_data && original.rf.regs.rsp_error == mutant.rf.regs.rsp_error && original.ring.out_data_q == mutant.ring.out_data_q);
  end

  // At power-up the synchronizers hold any value, so both copies can take a
  // stray access before the first reset, and the fault changes its data.
  // Both pins are low from the start, so the reset reaches every register at
  // the third edge of its clock. It clears the effects of a stray access, and
  // the response registers and ring output data, which have no reset, are
  // written again before they are read. The checks start after that edge.
  reg [1:0] clk_count = 2'd0;
  reg [1:0] ring_count = 2'd0;

  always @(posedge clk) begin
    if (clk_count != 2'd3)
      clk_count <= clk_count + 2'd1;
  end

  always @(posedge ring_clk) begin
    if (ring_count != 2'd3)
      ring_count <= ring_count + 2'd1;
  end

  wire checking = (clk_count == 2'd3) && (ring_count == 2'd3);

  wire execute = original.rf.regs.req_seen ^ original.rf.regs.ack_toggle;

  // Outputs, the ring data only with its valid, and the access registers in
  // the execute cycle, the only cycle that reads them
  always @(*) begin
    if (checking) begin
      assert (original_ring_out_valid == mutant_ring_out_valid);
      assert (!original_ring_out_valid || original_ring_out_data == mutant_ring_out_data);
      assert (original_fixed_pass_a == mutant_fixed_pass_a);
      assert (&same);
      assert (!execute || &same_access);
    end
  end

endmodule

// Register map on clk and the clk half of the register bridge.
// A change of the request toggle, seen through u_sync_req, loads the held request into local
// registers. The access executes in the next cycle, which also updates the response and turns
// the acknowledge toggle. The counters follow the engine's event pulses, and a ring write to a
// counter in the cycle it counts up keeps the written value plus one.
module psel_regs (
  input  wire        clk,
  input  wire        rst,
  input  wire        ring_rst,
  input  wire        first_beat,
  input  wire        page_done,
  input  wire        frame_error,
  input  wire        page_token,
  input  wire        busy,
  input  wire        loading,
  input  wire [2:0]  segment,
  input  wire        req_toggle,
  input  wire        req_write,
  input  wire [7:0]  req_addr,
  input  wire [15:0] req_wdata,
  output reg         ack_toggle,
  output reg         rsp_error,
  output reg  [15:0] rsp_data
);

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_STATUS = 8'h01;
  localparam [7:0] ADDR_PAGES = 8'h02;
  localparam [7:0] ADDR_FRAME_ERRORS = 8'h03;
  localparam [7:0] ADDR_PAGE_CYCLES = 8'h04;
  localparam [7:0] ADDR_PAGE_TOKENS = 8'h05;
  localparam [7:0] ADDR_SCRATCH = 8'h06;
  localparam [15:0] BLOCK_ID = 16'h5E15;

  // Bridge reset
  // The ring reset clears only the bridge half, so the register values survive it.
  wire bridge_rst = rst | ring_rst;

  // Request toggle
  wire req_sync;

  psel_sync u_sync_req (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  reg req_seen;

  always @(posedge clk) begin
    if (bridge_rst)
      req_seen <= 1'b0;
    else
      req_seen <= req_sync;
  end

  wire req_arrived = req_sync ^ req_seen;

  // Access sampled after the toggle change
  reg        access_write;
  reg [7:0]  access_addr;
  reg [15:0] access_wdata;

  always @(posedge clk) begin
    if (req_arrived) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Execute cycle, marked by the two toggles differing
  wire execute = req_seen ^ ack_toggle;

  always @(posedge clk) begin
    if (bridge_rst)
      ack_toggle <= 1'b0;
    else
      ack_toggle <= req_seen;
  end

  // Address decode
  wire addr_id = access_addr == ADDR_ID;
  wire addr_status = access_addr == ADDR_STATUS;
  wire addr_pages = access_addr == ADDR_PAGES;
  wire addr_frame_errors = access_addr == ADDR_FRAME_ERRORS;
  wire addr_page_cycles = access_addr == ADDR_PAGE_CYCLES;
  wire addr_page_tokens = access_addr == ADDR_PAGE_TOKENS;
  wire addr_scratch = access_addr == ADDR_SCRATCH;
  wire writable = addr_pages | addr_frame_errors | addr_scratch;
  wire readable = writable | addr_id | addr_status | addr_page_cycles | addr_page_tokens;

  wire write_pages = execute & access_write & addr_pages;
  wire write_frame_errors = execute & access_write & addr_frame_errors;
  wire write_scratch = execute & access_write & addr_scratch;

  // Counted registers
  reg [15:0] pages;
  reg [15:0] frame_errors;
  reg [15:0] scratch;

  wire [15:0] pages_base = write_pages ? access_wdata : pages;
  wire [15:0] frame_errors_base = write_frame_errors ? access_wdata : frame_errors;

  always @(posedge clk) begin
    if (rst)
      pages <= 16'd0;
    else
      pages <= pages_base + {15'd0, page_done};
  end

  always @(posedge clk) begin
    if (rst)
      frame_errors <= 16'd0;
    else
      frame_errors <= frame_errors_base + {15'd0, frame_error};
  end

  always @(posedge clk) begin
    if (rst)
      scratch <= 16'd0;
    else if (write_scratch)
      scratch <= access_wdata;
  end

  // Page cycles
  // The run restarts at 1 on a first beat or on a page's end, so the start and end edges are
  // both counted once. It saturates at 0xFFFF.
  reg [15:0] cycle_run;
  reg [15:0] page_cycles;

  wire [15:0] cycle_run_next = (cycle_run == 16'hFFFF) ? cycle_run : cycle_run + 16'd1;

  always @(posedge clk) begin
    if (rst)
      cycle_run <= 16'd0;
    else if (first_beat | page_done)
      cycle_run <= 16'd1;
    else
      cycle_run <= cycle_run_next;
  end

  always @(posedge clk) begin
    if (rst)
      page_cycles <= 16'd0;
    else if (page_done)
      page_cycles <= cycle_run_next;
  end

  // Page tokens, at most 4,096 a page
  reg [12:0] token_run;
  reg [12:0] page_tokens;

  wire [12:0] token_run_next = token_run + {12'd0, page_token};

  always @(posedge clk) begin
    if (rst)
      token_run <= 13'd0;
    else if (page_done)
      token_run <= 13'd0;
    else
      token_run <= token_run_next;
  end

  always @(posedge clk) begin
    if (rst)
      page_tokens <= 13'd0;
    else if (page_done)
      page_tokens <= token_run_next;
  end

  // Read data
  reg [15:0] read_value;

  always @(*) begin
    case (access_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_STATUS: read_value = {11'd0, segment, loading, busy};
      ADDR_PAGES: read_value = pages;
      ADDR_FRAME_ERRORS: read_value = frame_errors;
      ADDR_PAGE_CYCLES: read_value = page_cycles;
      ADDR_PAGE_TOKENS: read_value = {3'd0, page_tokens};
      ADDR_SCRATCH: read_value = scratch;
      default: read_value = 16'd0;
    endcase
  end

  // Response
  // rsp_error and rsp_data have no reset and change only in an execute cycle. A reset clears the
  // acknowledge toggle, and the ring may still be sampling them at that time.
  always @(posedge clk) begin
    if (execute) begin
      if (access_write) begin
        rsp_error <= ~writable;
        rsp_data <= writable ? access_wdata : 16'd0;
      end else begin
        rsp_error <= ~readable;
        rsp_data <= read_value;
      end
    end
  end

  // No new request arrives while one executes
  always @(posedge clk) begin
    if (!bridge_rst && req_arrived)
      assert (!execute);
  end

endmodule

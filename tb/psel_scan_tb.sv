// Scan shift through the eight chains of the stitched psel netlist at 100 MHz
`timescale 1ns/1ps

module psel_scan_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA_SHIFTS = 200;

  // Both clock ports take the shift clock, so the ring_clk chain shifts with the others
  logic shift_clk = 1'b0;
  initial forever #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire page_ready, tok_valid, tok_last, hist_valid, hist_last, ring_out_valid;
  wire [31:0] tok_data, ring_out_data;
  wire [63:0] hist_data;

  psel dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .page_data(128'd0),
    .page_valid(1'b0),
    .page_last(1'b0),
    .page_ready(page_ready),
    .tok_data(tok_data),
    .tok_valid(tok_valid),
    .tok_last(tok_last),
    .tok_ready(1'b0),
    .hist_data(hist_data),
    .hist_valid(hist_valid),
    .hist_last(hist_last),
    .hist_ready(1'b0),
    .ring_clk(shift_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int longest = 0;
  int flops = 0;
  int scan_flops = 0;

  // Each chain gets its own pseudo-random stream, kept whole for the comparison
  bit pattern [CHAINS][$];
  logic [15:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  int compared [CHAINS];
  int differ [CHAINS];
  int first_miss [CHAINS];

  initial begin
    int shifts;
    automatic int failed = 0;
    bit expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL no length for chain %0d (+length%0d=N)", chain, chain);
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
      lfsr[chain] = 16'hACE1 + 16'(chain * 977);
      compared[chain] = 0;
      differ[chain] = 0;
      first_miss[chain] = -1;
    end
    shifts = longest + EXTRA_SHIFTS;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) $fatal(1, "SCAN FAIL no count of scan flops (+scan_flops=N)");

    // Shift j takes the bit set before its edge; after edge j the chain end holds the bit of shift
    // j - length + 1, inverted when the length is odd, since every flop gives out its complement.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = shift - length[chain];
        if (source >= 0) begin
          expected = pattern[chain][source] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            differ[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = shift;
          end
        end
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (differ[chain] != 0 || compared[chain] == 0) begin
        failed++;
        $display("SCAN FAIL chain %0d (%0d flops): %0d of %0d bits differ, first after shift %0d", chain,
                 length[chain], differ[chain], compared[chain], first_miss[chain]);
      end else begin
        $display("scan chain %0d: %0d flops, %0d bits arrived as shifted", chain, length[chain], compared[chain]);
      end
    end
    if (flops != scan_flops) begin
      failed++;
      $display("SCAN FAIL the chains hold %0d flops and the netlist %0d scan flops", flops, scan_flops);
    end
    if (failed) begin
      $display("SCAN FAIL %0d faults over %0d chains", failed, CHAINS);
      $error("scan shift");
    end else begin
      $display("SCAN PASS %0d chains, %0d flops, %0d shifts at %0.0f MHz", CHAINS, flops, shifts, 1000.0 / SHIFT_PERIOD);
    end
    $finish;
  end

endmodule

// Clock pulses at one clock pin of a memory macro in the clk edges with scan_en high, added by bind
`timescale 1ns/1ps

package psel_gate_scan_pkg;
  int pins = 0;
  int reported = 0;
  int failed = 0;
  string failures = "";
endpackage

module psel_gate_scan #(
  parameter string PIN = "clk"
) (
  input wire port_clock,
  input wire pin_clock,
  input wire shift
);

  string macro;
  int unsigned edges = 0;
  int unsigned pulses = 0;
  int unsigned missed = 0;
  int unsigned doubled = 0;
  int unsigned unknown = 0;
  int unsigned digest = 0;
  int unsigned cycles = 0;

  int unsigned cycle_pulses = 0;
  bit shifting = 1'b0;
  bit shift_unknown = 1'b0;
  bit unknown_edge = 1'b0;
  bit started = 1'b0;

  // Macro path without escapes, with netlist separators as dots
  function automatic string plain_path(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "\\" || path[i] == " ") continue;
      result = {result, (path[i] == "/") ? "." : string'(path[i])};
    end
    return result;
  endfunction

  initial begin
    string own;
    own = plain_path($sformatf("%m"));
    macro = own;
    for (int i = own.len() - 1; i >= 0; i--)
      if (own[i] == ".") begin
        macro = own.substr(0, i - 1);
        break;
      end
    psel_gate_scan_pkg::pins++;
  end

  // A shift edge is a clk edge that samples scan_en high
  always @(posedge port_clock) begin
    shifting = ($sampled(shift) === 1'b1);
    shift_unknown = ($sampled(shift) !== 1'b0 && $sampled(shift) !== 1'b1);
    started = 1'b1;
  end

  always @(pin_clock) begin
    if (pin_clock === 1'b1) cycle_pulses++;
    else if (pin_clock !== 1'b0) unknown_edge = 1'b1;
  end

  // Close each cycle half a period after its edge, once every pulse of that edge has landed
  always @(negedge port_clock) begin
    if (started) begin
      cycles++;
      if (shifting) begin
        edges++;
        pulses += cycle_pulses;
        if (unknown_edge) unknown++;
        if (cycle_pulses == 0) begin
          missed++;
          digest = digest * 32'd1000003 + cycles;
        end else if (cycle_pulses > 1) begin
          doubled++;
          digest = digest * 32'd1000003 + cycles + 32'h8000_0000;
        end
      end else if (shift_unknown) unknown++;
    end
    cycle_pulses = 0;
    unknown_edge = 1'b0;
  end

  final begin
    bit fail;
    fail = (edges == 0) || (missed != 0) || (doubled != 0) || (unknown != 0);
    $display("SHIFT pin %s %s edges %0d pulses %0d missed %0d doubled %0d unknown %0d digest %08h %s",
             macro, PIN, edges, pulses, missed, doubled, unknown, digest, fail ? "FAIL" : "ok");
    if (fail) begin
      psel_gate_scan_pkg::failed++;
      psel_gate_scan_pkg::failures = {psel_gate_scan_pkg::failures, " ", macro, ".", PIN};
    end
    psel_gate_scan_pkg::reported++;
    if (psel_gate_scan_pkg::reported == psel_gate_scan_pkg::pins) begin
      if (psel_gate_scan_pkg::failed == 0)
        $display("SHIFT PASS %0d pins over %0d shift edges", psel_gate_scan_pkg::pins, edges);
      else
        $display("SHIFT FAIL %0d of %0d pins:%s", psel_gate_scan_pkg::failed, psel_gate_scan_pkg::pins,
                 psel_gate_scan_pkg::failures);
    end
  end

endmodule

// Clock pulses against accesses at one clock pin of a memory macro, added to a bench by bind
`timescale 1ns/1ps

package psel_gate_count_pkg;
  int pins = 0;
  int reported = 0;
  int failed = 0;
  string failures = "";
endpackage

module psel_gate_count #(
  parameter string PIN = "clk"
) (
  input wire port_clock,
  input wire pin_clock,
  input wire enable,
  input wire allowed
);

  string macro;
  int unsigned cycles = 0;
  int unsigned accesses = 0;
  int unsigned pulses = 0;
  int unsigned missed = 0;
  int unsigned extra = 0;
  int unsigned allowance = 0;
  int unsigned beyond = 0;
  int unsigned unknown = 0;
  int unsigned unknown_late = 0;
  int unsigned digest = 0;
  int unsigned given = 0;
  bit allowance_given = 1'b0;

  int unsigned cycle_pulses = 0;
  bit access = 1'b0;
  bit allow = 1'b0;
  bit unknown_edge = 1'b0;
  bit started = 1'b0;
  bit settled = 1'b0;

  // Macro path without escapes, with netlist separators as dots
  function automatic string plain_path(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "\\" || path[i] == " ") continue;
      result = {result, (path[i] == "/") ? "." : string'(path[i])};
    end
    return result;
  endfunction

  // A netlist run takes each pin's allowance from the RTL run, as a total
  initial begin
    string own;
    own = plain_path($sformatf("%m"));
    macro = own.substr(0, own.len() - 1);
    for (int i = own.len() - 1; i >= 0; i--)
      if (own[i] == ".") begin
        macro = own.substr(0, i - 1);
        break;
      end
    if ($value$plusargs({"gate_count_allowance.", macro, ".", PIN, "=%d"}, given)) allowance_given = 1'b1;
    psel_gate_count_pkg::pins++;
  end

  // The access and the allowance are the values just ahead of the port clock edge
  always @(posedge port_clock) begin
    access = ($sampled(enable) === 1'b1);
    allow = ($sampled(allowed) === 1'b1);
    if ($sampled(enable) !== 1'b0 && $sampled(enable) !== 1'b1) unknown_edge = 1'b1;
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
      if (access) accesses++;
      if (allow) allowance++;
      // An unknown enable or clock is expected only until the reset has reached the requests
      if (unknown_edge) begin
        unknown++;
        if (settled) unknown_late++;
      end else settled = 1'b1;
      pulses += cycle_pulses;
      if (access && cycle_pulses == 0) begin
        missed++;
        digest = digest * 32'd1000003 + cycles;
      end
      if (cycle_pulses > int'(access)) begin
        extra += cycle_pulses - int'(access);
        if (cycle_pulses - int'(access) > int'(allow)) beyond += cycle_pulses - int'(access) - int'(allow);
        digest = digest * 32'd1000003 + cycles + 32'h8000_0000;
      end
    end
    cycle_pulses = 0;
    unknown_edge = 1'b0;
  end

  final begin
    int unsigned limit;
    bit fail;
    limit = allowance_given ? given : allowance;
    fail = (missed != 0) || (extra > limit) || (!allowance_given && beyond != 0) || (unknown_late != 0);
    $display("COUNT pin %s %s cycles %0d accesses %0d pulses %0d missed %0d extra %0d allowance %0d%s unknown %0d late %0d digest %08h %s",
             macro, PIN, cycles, accesses, pulses, missed, extra, limit, allowance_given ? " given" : "",
             unknown, unknown_late, digest, fail ? "FAIL" : "ok");
    if (fail) begin
      psel_gate_count_pkg::failed++;
      psel_gate_count_pkg::failures = {psel_gate_count_pkg::failures, " ", macro, ".", PIN};
    end
    psel_gate_count_pkg::reported++;
    if (psel_gate_count_pkg::reported == psel_gate_count_pkg::pins) begin
      if (psel_gate_count_pkg::failed == 0)
        $display("COUNT PASS %0d pins over %0d cycles", psel_gate_count_pkg::pins, cycles);
      else
        $display("COUNT FAIL %0d of %0d pins:%s", psel_gate_count_pkg::failed, psel_gate_count_pkg::pins,
                 psel_gate_count_pkg::failures);
    end
  end

endmodule

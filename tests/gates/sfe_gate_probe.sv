`timescale 1ns/1ps

module sfe_gate_probe #(
  parameter string PIN = ""
) (
  input  logic   clk,
  input  longint cycle,
  input  logic   pin,
  input  logic   enable,
  input  logic   engine_reset,
  input  logic   scan_en
);

  int accessed = 0;
  int idle = 0;
  int after_idle = 0;
  int reset_cycles = 0;
  int reset_accesses = 0;
  int mismatches = 0;

  int      rises = 0;
  realtime pin_rise = 0;
  realtime clk_rise = 0;
  longint  edge_cycle;
  bit      sampled_enable;
  bit      sampled_reset;
  bit      previous_idle = 0;
  bit      started = 0;

  // the first errors of a pin are shown, and every one is counted
  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 5) $error("%s at cycle %0d: %s", PIN, edge_cycle, text);
  endfunction

  always @(posedge pin) begin
    rises++;
    pin_rise = $realtime;
  end

  // the enable as the macro samples it, ahead of the edge's own updates
  always @(posedge clk) begin
    clk_rise = $realtime;
    edge_cycle = cycle;
    sampled_enable = enable;
    sampled_reset = engine_reset;
    started = 1;
    if (scan_en !== 1'b0) mismatch($sformatf("scan_en is %b", scan_en));
  end

  // one pin edge in the high phase of an enabled cycle, with the clock edge, and none in any other cycle
  always @(negedge clk) begin
    if (started) begin
      string when = sampled_reset ? "in reset, " : "";
      if (sampled_enable && rises != 1) mismatch($sformatf("%senable high, %0d pin edges", when, rises));
      else if (!sampled_enable && rises != 0) mismatch($sformatf("%senable low, %0d pin edges", when, rises));
      else if (rises == 1 && pin_rise != clk_rise) mismatch($sformatf("%spin edge %0.3f ns after the clock edge", when, pin_rise - clk_rise));

      if (sampled_enable) begin
        accessed++;
        if (previous_idle) after_idle++;
      end else begin
        idle++;
      end
      previous_idle = !sampled_enable;

      if (sampled_reset) begin
        reset_cycles++;
        if (rises > 0) reset_accesses++;
      end
    end
    rises = 0;
  end

  final begin
    $display("gate %s: %0d accessed, %0d idle, %0d after idle, %0d in reset, %0d accessed in reset, %0d mismatches",
             PIN, accessed, idle, after_idle, reset_cycles, reset_accesses, mismatches);
  end

endmodule

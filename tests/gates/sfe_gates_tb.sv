`timescale 1ns/1ps

module sfe_gates_tb;

  ningaui_sfe_tb top ();

  logic engine_reset;

  assign engine_reset = !top.rst_n || top.dut.engine_rst;

  sfe_gate_probe #(.PIN("u_bank0.u_ram.clk")) u_bank0_clk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_bank_store.u_bank0.u_ram.clk),
    .enable(top.dut.u_bank_store.u_bank0.u_ram.ce_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_bank1.u_ram.clk")) u_bank1_clk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_bank_store.u_bank1.u_ram.clk),
    .enable(top.dut.u_bank_store.u_bank1.u_ram.ce_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_bank2.u_ram.clk")) u_bank2_clk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_bank_store.u_bank2.u_ram.clk),
    .enable(top.dut.u_bank_store.u_bank2.u_ram.ce_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_bank3.u_ram.clk")) u_bank3_clk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_bank_store.u_bank3.u_ram.clk),
    .enable(top.dut.u_bank_store.u_bank3.u_ram.ce_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_bank4.u_ram.clk")) u_bank4_clk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_bank_store.u_bank4.u_ram.clk),
    .enable(top.dut.u_bank_store.u_bank4.u_ram.ce_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_backptr.u_ram.clk")) u_backptr_clk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_backtrack.u_backptr.u_ram.clk),
    .enable(top.dut.u_backtrack.u_backptr.u_ram.ce_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_line0.u_ram.rclk")) u_line0_rclk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_pyramid.u_line0.u_ram.rclk),
    .enable(top.dut.u_pyramid.u_line0.u_ram.ren_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_line0.u_ram.wclk")) u_line0_wclk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_pyramid.u_line0.u_ram.wclk),
    .enable(top.dut.u_pyramid.u_line0.u_ram.wen_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_line1.u_ram.rclk")) u_line1_rclk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_pyramid.u_line1.u_ram.rclk),
    .enable(top.dut.u_pyramid.u_line1.u_ram.ren_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_line1.u_ram.wclk")) u_line1_wclk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_pyramid.u_line1.u_ram.wclk),
    .enable(top.dut.u_pyramid.u_line1.u_ram.wen_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_line2.u_ram.rclk")) u_line2_rclk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_pyramid.u_line2.u_ram.rclk),
    .enable(top.dut.u_pyramid.u_line2.u_ram.ren_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  sfe_gate_probe #(.PIN("u_line2.u_ram.wclk")) u_line2_wclk (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.u_pyramid.u_line2.u_ram.wclk),
    .enable(top.dut.u_pyramid.u_line2.u_ram.wen_in),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );

  int mismatches;

  final begin
    mismatches = u_bank0_clk.mismatches + u_bank1_clk.mismatches + u_bank2_clk.mismatches + u_bank3_clk.mismatches
               + u_bank4_clk.mismatches + u_backptr_clk.mismatches + u_line0_rclk.mismatches + u_line0_wclk.mismatches
               + u_line1_rclk.mismatches + u_line1_wclk.mismatches + u_line2_rclk.mismatches + u_line2_wclk.mismatches;
    $display("SRAM clock pins: %0d mismatches", mismatches);
    if (mismatches != 0) $display("BENCH FAIL");
  end

endmodule

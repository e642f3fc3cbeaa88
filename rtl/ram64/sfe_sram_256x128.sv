// The 64-bit memory derivative's body of sfe_sram_256x128: the same ports and behaviour as the grade's
// wrapper (rtl/sfe_sram_256x128.sv), built from two 256x64 macros. u_ram_low holds data bits 63 to 0
// and u_ram_high bits 127 to 64; address, chip enable and write enable are shared, so both halves read
// and write on the same cycles, and one clock gate clocks both.
module sfe_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic ram_clk;

  // the macros get an edge only in a cycle that reads or writes them
  sfe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  fakeram_256x64 u_ram_low (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wr_data[63:0]),
    .rd_out(rd_data[63:0])
  );

  fakeram_256x64 u_ram_high (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wr_data[127:64]),
    .rd_out(rd_data[127:64])
  );

endmodule

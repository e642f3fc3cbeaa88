module sfe_sram_64x64_2p (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // cut out: the harness drives rd_data of each instance and compares the pins of both copies

endmodule

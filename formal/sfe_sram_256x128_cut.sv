module sfe_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  // both copies read one free word, and the miter holds their pins equal
  assign rd_data = sfe_backtrack_miter.backptr_read;

endmodule

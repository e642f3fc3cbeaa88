// Behavioural model of the kit's fakeram_256x64 (256 words of 64 bits, single port), written from its
// LEF pins (clk, ce_in, we_in, addr_in[7:0], wd_in[63:0], rd_out[63:0]) and its Liberty's arcs: all
// inputs sampled at the rising edge of clk, rd_out launched from it. Its behaviour is that of the
// project's fakeram_256x128 model at half the width: a write when ce_in and we_in, a read when ce_in
// alone, and rd_out holding while the macro is not read.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    // the output holds while the macro is not read
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule

module sfe_line_read_miter (
  input logic        clk,
  input logic        rd_en,
  input logic        searching,
  input logic [5:0]  rd_addr,
  input logic        wr_en,
  input logic [5:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic [63:0] wr_mask
);

  // a line buffer read in every cycle of the search, against one read only when its reader asks
  logic [63:0] original_rd_data;
  logic [63:0] mutant_rd_data;
  logic        mutant_rd_en;

  assign mutant_rd_en = rd_en | searching;

  fakeregfile_64x64 original (
    .rclk(clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(original_rd_data),
    .wclk(clk),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in(wr_mask)
  );

  fakeregfile_64x64 mutant (
    .rclk(clk),
    .ren_in(mutant_rd_en),
    .raddr_in(rd_addr),
    .rdata_out(mutant_rd_data),
    .wclk(clk),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in(wr_mask)
  );

  // a reader never reads the address being written, as the block checks
  always_comb begin
    assume (!(rd_en && wr_en && rd_addr == wr_addr));
  end

  // both macros start with the same contents
  logic started = 1'b0;
  logic read_before = 1'b0;
  logic same;
  logic [63:0] word_same;

  for (genvar i = 0; i < 64; i++) begin : g_word
    assign word_same[i] = original.mem[i] == mutant.mem[i];
  end

  assign same = &word_same;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_before <= rd_en;
  end

  always_comb begin
    if (!started) begin
      assume (same);
    end else begin
      assert (same);
`ifdef READ_LATE
      // not equivalent: the data a cycle after the read, when the mutant has read again
      assert (read_before || !started || original_rd_data == mutant_rd_data);
`else
      assert (!read_before || original_rd_data == mutant_rd_data);
`endif
    end
  end

endmodule

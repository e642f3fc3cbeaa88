module sfe_line_idle_miter (
  input logic        clk,
  input logic        rd_en,
  input logic [5:0]  rd_addr,
  input logic        wr_en,
  input logic [5:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic [63:0] wr_mask
);

  // the line-buffer macro on an ungated clock: a port gate that opens in more cycles changes nothing
  // when the macro holds its contents and its read data at every edge whose port enable is low
  logic [63:0] rd_data;

  fakeregfile_64x64 u_ram (
    .rclk(clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(rd_data),
    .wclk(clk),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in(wr_mask)
  );

  logic [63:0][63:0] words;

  for (genvar i = 0; i < 64; i++) begin : g_word
    assign words[i] = u_ram.mem[i];
  end

  logic [63:0][63:0] words_before;
  logic [63:0]       rd_data_before;
  logic              rd_en_before;
  logic              wr_en_before;
  logic              started = 1'b0;

  always_ff @(posedge clk) begin
    words_before <= words;
    rd_data_before <= rd_data;
    rd_en_before <= rd_en;
    wr_en_before <= wr_en;
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (wr_en_before || words == words_before);
      assert (rd_en_before || rd_data == rd_data_before);
    end
  end

endmodule

module sfe_bank_miter (
  input logic                clk,
  input logic                rst,

  input logic                l1_valid,
  input logic [6:0]          l1_row,
  input logic [2:0]          l1_word,
  input logic [127:0]        l1_data,
  input logic                l2_valid,
  input logic [5:0]          l2_row,
  input logic [1:0]          l2_word,
  input logic [127:0]        l2_data,
  input logic                l2_last,

  input logic                rd_valid,
  input logic                rd_level,
  input logic [6:0]          rd_row,
  input logic [6:0]          rd_start,

  input logic [4:0][127:0]   bank_read
);

  // both copies
  logic         original_write_done;
  logic         original_rc_valid;
  logic         original_rc_level;
  logic [6:0]   original_rc_row;
  logic [6:0]   original_rc_start;
  logic [511:0] original_rc_cost;
  logic         mutant_write_done;
  logic         mutant_rc_valid;
  logic         mutant_rc_level;
  logic [6:0]   mutant_rc_row;
  logic [6:0]   mutant_rc_start;
  logic [511:0] mutant_rc_cost;

  sfe_bank_store #(
    .LANES(64)
  ) original (
    .clk(clk),
    .rst(rst),
    .l1_valid(l1_valid),
    .l1_row(l1_row),
    .l1_word(l1_word),
    .l1_data(l1_data),
    .l2_valid(l2_valid),
    .l2_row(l2_row),
    .l2_word(l2_word),
    .l2_data(l2_data),
    .l2_last(l2_last),
    .write_done(original_write_done),
    .rd_valid(rd_valid),
    .rd_level(rd_level),
    .rd_row(rd_row),
    .rd_start(rd_start),
    .rc_valid(original_rc_valid),
    .rc_level(original_rc_level),
    .rc_row(original_rc_row),
    .rc_start(original_rc_start),
    .rc_cost(original_rc_cost)
  );

  sfe_bank_store_mutant #(
    .LANES(64)
  ) mutant (
    .clk(clk),
    .rst(rst),
    .l1_valid(l1_valid),
    .l1_row(l1_row),
    .l1_word(l1_word),
    .l1_data(l1_data),
    .l2_valid(l2_valid),
    .l2_row(l2_row),
    .l2_word(l2_word),
    .l2_data(l2_data),
    .l2_last(l2_last),
    .write_done(mutant_write_done),
    .rd_valid(rd_valid),
    .rd_level(rd_level),
    .rd_row(rd_row),
    .rd_start(rd_start),
    .rc_valid(mutant_rc_valid),
    .rc_level(mutant_rc_level),
    .rc_row(mutant_rc_row),
    .rc_start(mutant_rc_start),
    .rc_cost(mutant_rc_cost)
  );

  // the banks are cut out: both copies read one free word from each bank
  assign original.u_bank0.rd_data = bank_read[0];
  assign original.u_bank1.rd_data = bank_read[1];
  assign original.u_bank2.rd_data = bank_read[2];
  assign original.u_bank3.rd_data = bank_read[3];
  assign original.u_bank4.rd_data = bank_read[4];
  assign mutant.u_bank0.rd_data = bank_read[0];
  assign mutant.u_bank1.rd_data = bank_read[1];
  assign mutant.u_bank2.rd_data = bank_read[2];
  assign mutant.u_bank3.rd_data = bank_read[3];
  assign mutant.u_bank4.rd_data = bank_read[4];

  // reads and writes in different phases, and level-2 words spaced, as the unit asserts
  always_comb begin
    assume (!(original.read1_valid && (original.first_valid || original.queue_go)));
    assume (!(l2_valid && original.queue_valid && !original.queue_go));
  end

  // reset in the first cycle, then one state in both copies
  logic started = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  `include "relation.svh"

  // every output, and the pins of the cut-out banks
  always_comb begin
    if (started) begin
      assert (original_write_done == mutant_write_done);
      assert (original_rc_valid == mutant_rc_valid);
      assert (original_rc_level == mutant_rc_level);
      assert (original_rc_row == mutant_rc_row);
      assert (original_rc_start == mutant_rc_start);
      assert (original_rc_cost == mutant_rc_cost);
      assert (original.bank_ce == mutant.bank_ce);
      assert (original.bank_we == mutant.bank_we);
      assert (original.bank_addr == mutant.bank_addr);
      assert (original.bank_wr_data == mutant.bank_wr_data);
    end
  end

endmodule

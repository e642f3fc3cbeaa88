module sfe_lane_start_miter (
  input logic        clk,
  input logic        rst,
  input logic        launch,
  input logic        advance,
  input logic [63:0] rd_data
);

  // both copies, tied off as the lane array ties its own
  logic       original_valid;
  logic [7:0] original_start;
  logic       original_rd_en;
  logic [5:0] original_rd_addr;
  logic       mutant_valid;
  logic [7:0] mutant_start;
  logic       mutant_rd_en;
  logic [5:0] mutant_rd_addr;

  sfe_start_gen #(
    .LANES(64)
  ) original (
    .clk(clk),
    .rst(rst),
    .launch(launch),
    .level(2'd0),
    .descending(1'b0),
    .previous_valid(1'b0),
    .base_addr(6'd0),
    .advance(advance),
    .valid(original_valid),
    .last(),
    .row(),
    .start(original_start),
    .change(),
    .coarse(),
    .rd_en(original_rd_en),
    .rd_addr(original_rd_addr),
    .rd_data(rd_data)
  );

  sfe_start_gen_mutant #(
    .LANES(64)
  ) mutant (
    .clk(clk),
    .rst(rst),
    .launch(launch),
    .level(2'd0),
    .descending(1'b0),
    .previous_valid(1'b0),
    .base_addr(6'd0),
    .advance(advance),
    .valid(mutant_valid),
    .last(),
    .row(),
    .start(mutant_start),
    .change(),
    .coarse(),
    .rd_en(mutant_rd_en),
    .rd_addr(mutant_rd_addr),
    .rd_data(rd_data)
  );

  // a corridor row completes only against a valid start, as the lane array asserts
  always_comb begin
    if (advance) begin
      assume (original_valid);
    end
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

  // the mutant copy waiting at row 254 for a coarse word that never comes
  logic stuck;

  assign stuck = mutant.active && mutant.row_ready && mutant.row == 8'd14;

  `include "relation.svh"

  // ascending level-0 sequence: a coarse byte is taken at the launch and at each even row stepped
  // from but row 254, and the words are fetched two ahead
  logic [7:0] consumed;
  logic [4:0] popped;
  logic [4:0] fetched;
  logic [4:0] queued;
  logic [4:0] remaining;
  logic [4:0] target;

  assign consumed = !original.row_ready ? 8'd0 : (original.row == 8'd255) ? 8'd128 : 8'(9'd1 + ((9'(original.row) + 9'd1) >> 1));
  assign popped = 5'(consumed >> 3);
  assign fetched = 5'd16 - original.fetch_left;
  assign queued = 5'(original.word_count) + 5'(original.fetch_pending);
  assign remaining = 5'd16 - popped;
  assign target = (remaining < 5'd2) ? remaining : 5'd2;

  // the start held is the corridor start of the coarse pair held
  logic [8:0]        centre;
  logic signed [9:0] offset;
  logic [7:0]        start;

  assign centre = {1'b0, original.coarse_low} + {1'b0, original.coarse_high};
  assign offset = signed'({1'b0, centre}) - 10'sd32;
  assign start = offset[9] ? 8'd0 : (offset[8:0] > 9'd192) ? 8'd192 : offset[7:0];

  always_comb begin
    if (started) begin
      assert (original.sequence_level == 2'd0 && !original.sequence_descending && !original.sequence_constant);
      assert (original.sequence_base == 6'd0);
      assert (!original.row_ready || original.active);
      assert (original.active || (original.fetch_left == 5'd0 && original.word_count == 2'd0 && !original.fetch_pending));
    end
    if (started && original.active) begin
      assert (original.fetch_left <= 5'd16);
      assert (original.coarse_byte == consumed[2:0]);
      assert (fetched >= popped && fetched - popped == queued);
      assert (original.fetch_word == fetched[3:0]);
      assert (queued <= target);
      assert (original.row_ready || original.row == 8'd0);
      assert (!original.row_ready || queued + 5'd1 >= target);
      assert (!original.row_ready || original.start == start);
      assert (!(original.row_ready && queued + 5'd1 == target) || (original.row[0] && consumed[2:0] == 3'd0));
    end
  end

  // what the lane array uses: valid and row reach only its assertions
  always_comb begin
    if (started) begin
      assert (original_start == mutant_start);
      assert (original_rd_en == mutant_rd_en);
      assert (original_rd_addr == mutant_rd_addr);
    end
  end

endmodule

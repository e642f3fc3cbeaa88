module sfe_ingress_miter (
  input logic         clk,
  input logic         rst,

  input logic [135:0] pix_tdata,
  input logic         pix_tvalid,
  input logic         pix_tlast,
  input logic [1:0]   pix_tuser,

  input logic         store_done,
  input logic [7:0]   reg_mask_cost,
  input logic [3:0]   reg_weight,
  input logic         reg_clear_pending,
  input logic         request_idle,
  input logic         level_done
);

  // the pixel ingress, fed by the original copy
  logic         pix_tready;
  logic         pb_valid;
  logic         pb_corridor;
  logic         pb_first;
  logic         pb_row_last;
  logic         pb_frame_last;
  logic         pb_pad;
  logic [7:0]   pb_row;
  logic [4:0]   pb_beat;
  logic [127:0] pb_pairs;
  logic [7:0]   pb_mask;
  logic         frame_start;
  logic         original_frame_wanted;
  logic         original_corridor_start;

  sfe_pixel_in #(
    .LANES(64)
  ) pixel_in (
    .clk(clk),
    .rst(rst),
    .handshake_rst(rst),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .frame_wanted(original_frame_wanted),
    .corridor_start(original_corridor_start),
    .pb_valid(pb_valid),
    .pb_corridor(pb_corridor),
    .pb_first(pb_first),
    .pb_row_last(pb_row_last),
    .pb_frame_last(pb_frame_last),
    .pb_pad(pb_pad),
    .pb_row(pb_row),
    .pb_beat(pb_beat),
    .pb_pairs(pb_pairs),
    .pb_mask(pb_mask),
    .frame_start(frame_start),
    .stat_dropped(),
    .stat_framing()
  );

  // cost stage and sequencer, both copies
  logic        original_cb_valid;
  logic        original_cb_corridor;
  logic        original_cb_first;
  logic        original_cb_row_last;
  logic        original_cb_frame_last;
  logic [7:0]  original_cb_row;
  logic [4:0]  original_cb_beat;
  logic [63:0] original_cb_cost;
  logic        original_lines_to_search;
  logic        original_clear_consume;
  logic        original_frame_request;
  logic        original_frame_restart;
  logic        original_level_go;
  logic [1:0]  original_level;
  logic [3:0]  original_weight;
  logic        original_previous_valid;
  logic [15:0] original_stat_frames;
  logic        original_lane_clock_enable;

  logic        mutant_cb_valid;
  logic        mutant_cb_corridor;
  logic        mutant_cb_first;
  logic        mutant_cb_row_last;
  logic        mutant_cb_frame_last;
  logic [7:0]  mutant_cb_row;
  logic [4:0]  mutant_cb_beat;
  logic [63:0] mutant_cb_cost;
  logic        mutant_frame_wanted;
  logic        mutant_corridor_start;
  logic        mutant_lines_to_search;
  logic        mutant_clear_consume;
  logic        mutant_frame_request;
  logic        mutant_frame_restart;
  logic        mutant_level_go;
  logic [1:0]  mutant_level;
  logic [3:0]  mutant_weight;
  logic        mutant_previous_valid;
  logic [15:0] mutant_stat_frames;
  logic        mutant_lane_clock_enable;

  sfe_cost original_cost (
    .clk(clk),
    .rst(rst),
    .pb_valid(pb_valid),
    .pb_corridor(pb_corridor),
    .pb_first(pb_first),
    .pb_row_last(pb_row_last),
    .pb_frame_last(pb_frame_last),
    .pb_pad(pb_pad),
    .pb_row(pb_row),
    .pb_beat(pb_beat),
    .pb_pairs(pb_pairs),
    .pb_mask(pb_mask),
    .frame_start(frame_start),
    .mask_cost(reg_mask_cost),
    .cb_valid(original_cb_valid),
    .cb_corridor(original_cb_corridor),
    .cb_first(original_cb_first),
    .cb_row_last(original_cb_row_last),
    .cb_frame_last(original_cb_frame_last),
    .cb_row(original_cb_row),
    .cb_beat(original_cb_beat),
    .cb_cost(original_cb_cost)
  );

  sfe_frame_ctrl original_control (
    .clk(clk),
    .rst(rst),
    .cb_valid(original_cb_valid),
    .cb_corridor(original_cb_corridor),
    .cb_first(original_cb_first),
    .cb_frame_last(original_cb_frame_last),
    .store_done(store_done),
    .frame_wanted(original_frame_wanted),
    .corridor_start(original_corridor_start),
    .lines_to_search(original_lines_to_search),
    .reg_weight(reg_weight),
    .reg_clear_pending(reg_clear_pending),
    .clear_consume(original_clear_consume),
    .frame_request(original_frame_request),
    .frame_restart(original_frame_restart),
    .request_idle(request_idle),
    .level_go(original_level_go),
    .level(original_level),
    .level_done(level_done),
    .weight(original_weight),
    .previous_valid(original_previous_valid),
    .stat_frames(original_stat_frames),
    .lane_clock_enable(original_lane_clock_enable)
  );

  sfe_cost_mutant mutant_cost (
    .clk(clk),
    .rst(rst),
    .pb_valid(pb_valid),
    .pb_corridor(pb_corridor),
    .pb_first(pb_first),
    .pb_row_last(pb_row_last),
    .pb_frame_last(pb_frame_last),
    .pb_pad(pb_pad),
    .pb_row(pb_row),
    .pb_beat(pb_beat),
    .pb_pairs(pb_pairs),
    .pb_mask(pb_mask),
    .frame_start(frame_start),
    .mask_cost(reg_mask_cost),
    .cb_valid(mutant_cb_valid),
    .cb_corridor(mutant_cb_corridor),
    .cb_first(mutant_cb_first),
    .cb_row_last(mutant_cb_row_last),
    .cb_frame_last(mutant_cb_frame_last),
    .cb_row(mutant_cb_row),
    .cb_beat(mutant_cb_beat),
    .cb_cost(mutant_cb_cost)
  );

  sfe_frame_ctrl_mutant mutant_control (
    .clk(clk),
    .rst(rst),
    .cb_valid(mutant_cb_valid),
    .cb_corridor(mutant_cb_corridor),
    .cb_first(mutant_cb_first),
    .cb_frame_last(mutant_cb_frame_last),
    .store_done(store_done),
    .frame_wanted(mutant_frame_wanted),
    .corridor_start(mutant_corridor_start),
    .lines_to_search(mutant_lines_to_search),
    .reg_weight(reg_weight),
    .reg_clear_pending(reg_clear_pending),
    .clear_consume(mutant_clear_consume),
    .frame_request(mutant_frame_request),
    .frame_restart(mutant_frame_restart),
    .request_idle(request_idle),
    .level_go(mutant_level_go),
    .level(mutant_level),
    .level_done(level_done),
    .weight(mutant_weight),
    .previous_valid(mutant_previous_valid),
    .stat_frames(mutant_stat_frames),
    .lane_clock_enable(mutant_lane_clock_enable)
  );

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

  // reachable states of the original copy: a first beat comes only from the idle ingress, and a
  // frame's other image beats reach the sequencer only during its ingest
  localparam logic [2:0] WAITING = 3'd2;
  localparam logic [2:0] INGEST = 3'd3;
  localparam logic [2:0] FLUSH = 3'd4;

  logic [2:0] phase;
  logic       first_ahead;

  assign phase = original_control.phase;
  assign first_ahead = (pb_valid && pb_first) || (original_cb_valid && original_cb_first);

  always_comb begin
    if (started) begin
      assert (!(pb_valid && pb_first && pb_corridor));
      assert (!original_cb_first || (original_cb_valid && !original_cb_corridor));
      assert (!original_cb_corridor || original_cb_valid);
      assert (!original_frame_wanted || phase == WAITING);
      assert (!(phase == INGEST || phase == FLUSH) || !original_lines_to_search);
      assert (!pixel_in.padding || pixel_in.phase != 2'd0);
      assert (!(pb_valid && pb_first) || !(original_cb_valid && original_cb_first));
      assert (!first_ahead || (phase == WAITING && pixel_in.phase == 2'd1));
      assert (!pixel_in.padding || !pixel_in.row_count[8]);
      assert (!(pixel_in.phase == 2'd1 && !pixel_in.row_count[8]) || phase == INGEST || (phase == WAITING && first_ahead));
      assert (!(pb_valid && !pb_first && !pb_corridor) || phase == INGEST || (phase == WAITING && first_ahead));
      assert (!(original_cb_valid && !original_cb_first && !original_cb_corridor) || phase == INGEST);
    end
  end

  // every output that leaves the stage and the sequencer
  always_comb begin
    if (started) begin
      assert (original_cb_valid == mutant_cb_valid);
      assert (original_cb_corridor == mutant_cb_corridor);
      assert (original_cb_row_last == mutant_cb_row_last);
      assert (original_cb_row == mutant_cb_row);
      assert (original_cb_beat == mutant_cb_beat);
      assert (original_cb_cost == mutant_cb_cost);
      assert (original_frame_wanted == mutant_frame_wanted);
      assert (original_corridor_start == mutant_corridor_start);
      assert (original_lines_to_search == mutant_lines_to_search);
      assert (original_clear_consume == mutant_clear_consume);
      assert (original_frame_request == mutant_frame_request);
      assert (original_frame_restart == mutant_frame_restart);
      assert (original_level_go == mutant_level_go);
      assert (original_level == mutant_level);
      assert (original_weight == mutant_weight);
      assert (original_previous_valid == mutant_previous_valid);
      assert (original_stat_frames == mutant_stat_frames);
      assert (original_lane_clock_enable == mutant_lane_clock_enable);
    end
  end

endmodule

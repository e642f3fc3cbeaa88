module sfe_lane_idle_miter (
  input logic         clk,
  input logic         rst,

  input logic         store_done,
  input logic         request_idle,
  input logic         level_done,
  input logic [3:0]   reg_weight,
  input logic         reg_clear_pending,

  input logic         cb_valid,
  input logic         cb_corridor,
  input logic         cb_first,
  input logic         cb_frame_last,
  input logic         cb_row_last,
  input logic [7:0]   cb_row,
  input logic [4:0]   cb_beat,
  input logic [63:0]  cb_cost,

  input logic         rc_valid,
  input logic         rc_level,
  input logic [6:0]   rc_row,
  input logic [6:0]   rc_start,
  input logic [511:0] rc_cost,
  input logic         previous_push,
  input logic [5:0]   previous_column,
  input logic [63:0]  line_rd_data
);

  // sequencer, whose lane clock enable the lane array runs without: a gated clock changes nothing
  // when every register would hold its value in each cycle that the enable is low
  localparam logic [2:0] LEVEL2 = 3'd5;
  localparam logic [2:0] LEVEL1 = 3'd6;
  localparam logic [2:0] LEVEL0 = 3'd7;

  logic       level_go;
  logic [1:0] level;
  logic [3:0] weight;
  logic       previous_valid;
  logic       lane_clock_enable;

  sfe_frame_ctrl u_frame_ctrl (
    .clk(clk),
    .rst(rst),
    .cb_valid(cb_valid),
    .cb_corridor(cb_corridor),
    .cb_first(cb_first),
    .cb_frame_last(cb_frame_last),
    .store_done(store_done),
    .frame_wanted(),
    .corridor_start(),
    .lines_to_search(),
    .reg_weight(reg_weight),
    .reg_clear_pending(reg_clear_pending),
    .clear_consume(),
    .frame_request(),
    .frame_restart(),
    .request_idle(request_idle),
    .level_go(level_go),
    .level(level),
    .level_done(level_done),
    .weight(weight),
    .previous_valid(previous_valid),
    .stat_frames(),
    .lane_clock_enable(lane_clock_enable)
  );

  logic         bp_valid;
  logic         rows_done;

  sfe_lane_array #(
    .LANES(64)
  ) lane_array (
    .clk(clk),
    .rst(rst),
    .level_go(level_go),
    .level(level),
    .weight(weight),
    .previous_valid(previous_valid),
    .rc_valid(rc_valid),
    .rc_level(rc_level),
    .rc_row(rc_row),
    .rc_start(rc_start),
    .rc_cost(rc_cost),
    .cb_valid(cb_valid),
    .cb_corridor(cb_corridor),
    .cb_row_last(cb_row_last),
    .cb_row(cb_row),
    .cb_beat(cb_beat),
    .cb_cost(cb_cost),
    .previous_push(previous_push),
    .previous_column(previous_column),
    .line_rd_en(),
    .line_rd_addr(),
    .line_rd_data(line_rd_data),
    .bp_valid(bp_valid),
    .bp_row(),
    .bp_data(),
    .rows_done(rows_done),
    .acc()
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // what reaches the lane array in each phase: bank rows during the searches of levels 2 and 1, the
  // previous seam during level 2, corridor beats during level 0, and the end of a level only once the
  // lane array has sent its last row
  logic [2:0] phase;
  logic       in_level;
  logic       quiet;

  assign phase = u_frame_ctrl.phase;
  assign in_level = (phase == LEVEL2) || (phase == LEVEL1) || (phase == LEVEL0);
  assign quiet = !lane_array.row_valid && !lane_array.cost_valid && !lane_array.bp_valid && !lane_array.rows_done
                 && !lane_array.u_start_gen.active && !lane_array.u_start_gen.row_ready
                 && !lane_array.u_start_gen.fetch_pending;

  always_comb begin
    if (!rst) begin
      if (rc_valid) begin
        assume (phase == LEVEL2 || phase == LEVEL1);
      end
      if (previous_push) begin
        assume (phase == LEVEL2);
      end
      if (cb_valid && cb_corridor) begin
        assume (phase == LEVEL0);
      end
      if (level_done) begin
        assume (quiet && !rc_valid && !previous_push && !(cb_valid && cb_corridor) && !level_go && !u_frame_ctrl.go_pending);
      end
    end
  end

  // every register of the lane array, and its state one cycle before
  logic [63:0][28:0] lanes;
  logic [2716:0]     registers;

  for (genvar i = 0; i < 64; i++) begin : g_lane
    assign lanes[i] = {lane_array.g_lane[i].u_lane.row_cost, lane_array.g_lane[i].u_lane.acc, lane_array.g_lane[i].u_lane.bp};
  end

  assign registers = {lanes,
                      lane_array.previous_write,
                      lane_array.previous_read,
                      lane_array.row_cost,
                      lane_array.row_valid,
                      lane_array.row_index,
                      lane_array.row_start,
                      lane_array.row_offset,
                      lane_array.row_penalty,
                      lane_array.cost_valid,
                      lane_array.update_index,
                      lane_array.previous_start,
                      lane_array.cost_select,
                      lane_array.bp_valid,
                      lane_array.rows_done,
                      lane_array.bp_row,
                      lane_array.u_start_gen.active,
                      lane_array.u_start_gen.row_ready,
                      lane_array.u_start_gen.word_count,
                      lane_array.u_start_gen.fetch_pending,
                      lane_array.u_start_gen.fetch_left,
                      lane_array.u_start_gen.sequence_level,
                      lane_array.u_start_gen.sequence_descending,
                      lane_array.u_start_gen.sequence_constant,
                      lane_array.u_start_gen.sequence_base,
                      lane_array.u_start_gen.row,
                      lane_array.u_start_gen.coarse_byte,
                      lane_array.u_start_gen.fetch_word,
                      lane_array.u_start_gen.coarse_low,
                      lane_array.u_start_gen.coarse_high,
                      lane_array.u_start_gen.start,
                      lane_array.u_start_gen.change,
                      lane_array.u_start_gen.word_head,
                      lane_array.u_start_gen.word_tail,
                      lane_array.previous_queue[0],
                      lane_array.previous_queue[1],
                      lane_array.previous_queue[2],
                      lane_array.previous_queue[3],
                      lane_array.previous_queue[4],
                      lane_array.previous_queue[5],
                      lane_array.previous_queue[6],
                      lane_array.previous_queue[7],
                      lane_array.previous_queue[8],
                      lane_array.previous_queue[9],
                      lane_array.previous_queue[10],
                      lane_array.previous_queue[11],
                      lane_array.previous_queue[12],
                      lane_array.previous_queue[13],
                      lane_array.previous_queue[14],
                      lane_array.previous_queue[15]};

  logic [2716:0] registers_before;
  logic          enable_before = 1'b1;

  always_ff @(posedge clk) begin
    registers_before <= registers;
    enable_before <= lane_clock_enable;
  end

  always_comb begin
    if (started) begin
      assert (in_level || quiet);
      assert (enable_before || registers == registers_before);
    end
  end

  // a level-0 row is updated under the assumptions
  always_comb begin
    cover (started && bp_valid && level == 2'd0);
  end

endmodule

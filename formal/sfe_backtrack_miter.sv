module sfe_backtrack_miter (
  input logic          clk,
  input logic          rst,

  input logic          cb_valid,
  input logic          cb_corridor,
  input logic          cb_first,
  input logic          cb_frame_last,
  input logic          store_done,
  input logic [3:0]    reg_weight,
  input logic          reg_clear_pending,

  input logic          bp_valid,
  input logic [7:0]    bp_row,
  input logic [127:0]  bp_data,
  input logic          rows_done,
  input logic [1023:0] acc,
  input logic [2:0][63:0] srch_rd_data,
  input logic          req_tready,
  input logic          seam_tready,

  input logic [127:0]  backptr_read
);

  // both copies
  logic                original_level_done;
  logic                original_request_idle;
  logic                original_rd_valid;
  logic                original_rd_level;
  logic [6:0]          original_rd_row;
  logic [6:0]          original_rd_start;
  logic                original_previous_push;
  logic [5:0]          original_previous_column;
  logic [2:0]          original_srch_wr_en;
  logic [2:0][5:0]     original_srch_wr_addr;
  logic [2:0][63:0]    original_srch_wr_data;
  logic [2:0][63:0]    original_srch_wr_mask;
  logic [2:0]          original_srch_rd_en;
  logic [2:0][5:0]     original_srch_rd_addr;
  logic [31:0]         original_req_tdata;
  logic                original_req_tvalid;
  logic [15:0]         original_seam_tdata;
  logic                original_seam_tvalid;
  logic                original_seam_tlast;

  logic                mutant_level_done;
  logic                mutant_request_idle;
  logic                mutant_rd_valid;
  logic                mutant_rd_level;
  logic [6:0]          mutant_rd_row;
  logic [6:0]          mutant_rd_start;
  logic                mutant_previous_push;
  logic [5:0]          mutant_previous_column;
  logic [2:0]          mutant_srch_wr_en;
  logic [2:0][5:0]     mutant_srch_wr_addr;
  logic [2:0][63:0]    mutant_srch_wr_data;
  logic [2:0][63:0]    mutant_srch_wr_mask;
  logic [2:0]          mutant_srch_rd_en;
  logic [2:0][5:0]     mutant_srch_rd_addr;
  logic [31:0]         mutant_req_tdata;
  logic                mutant_req_tvalid;
  logic [15:0]         mutant_seam_tdata;
  logic                mutant_seam_tvalid;
  logic                mutant_seam_tlast;

  // the backpointer memory is cut out: both copies read one free word
  assign original.u_backptr.rd_data = backptr_read;
  assign mutant.u_backptr.rd_data = backptr_read;

  // sequencer, fed by the original copy
  logic       level_go;
  logic [1:0] level;
  logic       previous_valid;
  logic       frame_request;
  logic       frame_restart;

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
    .frame_request(frame_request),
    .frame_restart(frame_restart),
    .request_idle(original_request_idle),
    .level_go(level_go),
    .level(level),
    .level_done(original_level_done),
    .weight(),
    .previous_valid(previous_valid),
    .stat_frames(),
    .lane_clock_enable()
  );

  sfe_backtrack #(
    .LANES(64)
  ) original (
    .clk(clk),
    .rst(rst),
    .handshake_rst(rst),
    .level_go(level_go),
    .level(level),
    .previous_valid(previous_valid),
    .level_done(original_level_done),
    .frame_request(frame_request),
    .frame_restart(frame_restart),
    .request_idle(original_request_idle),
    .bp_valid(bp_valid),
    .bp_row(bp_row),
    .bp_data(bp_data),
    .rows_done(rows_done),
    .acc(acc),
    .rd_valid(original_rd_valid),
    .rd_level(original_rd_level),
    .rd_row(original_rd_row),
    .rd_start(original_rd_start),
    .previous_push(original_previous_push),
    .previous_column(original_previous_column),
    .srch_wr_en(original_srch_wr_en),
    .srch_wr_addr(original_srch_wr_addr),
    .srch_wr_data(original_srch_wr_data),
    .srch_wr_mask(original_srch_wr_mask),
    .srch_rd_en(original_srch_rd_en),
    .srch_rd_addr(original_srch_rd_addr),
    .srch_rd_data(srch_rd_data),
    .req_tdata(original_req_tdata),
    .req_tvalid(original_req_tvalid),
    .req_tready(req_tready),
    .seam_tdata(original_seam_tdata),
    .seam_tvalid(original_seam_tvalid),
    .seam_tready(seam_tready),
    .seam_tlast(original_seam_tlast)
  );

  sfe_backtrack_mutant #(
    .LANES(64)
  ) mutant (
    .clk(clk),
    .rst(rst),
    .handshake_rst(rst),
    .level_go(level_go),
    .level(level),
    .previous_valid(previous_valid),
    .level_done(mutant_level_done),
    .frame_request(frame_request),
    .frame_restart(frame_restart),
    .request_idle(mutant_request_idle),
    .bp_valid(bp_valid),
    .bp_row(bp_row),
    .bp_data(bp_data),
    .rows_done(rows_done),
    .acc(acc),
    .rd_valid(mutant_rd_valid),
    .rd_level(mutant_rd_level),
    .rd_row(mutant_rd_row),
    .rd_start(mutant_rd_start),
    .previous_push(mutant_previous_push),
    .previous_column(mutant_previous_column),
    .srch_wr_en(mutant_srch_wr_en),
    .srch_wr_addr(mutant_srch_wr_addr),
    .srch_wr_data(mutant_srch_wr_data),
    .srch_wr_mask(mutant_srch_wr_mask),
    .srch_rd_en(mutant_srch_rd_en),
    .srch_rd_addr(mutant_srch_rd_addr),
    .srch_rd_data(srch_rd_data),
    .req_tdata(mutant_req_tdata),
    .req_tvalid(mutant_req_tvalid),
    .req_tready(req_tready),
    .seam_tdata(mutant_seam_tdata),
    .seam_tvalid(mutant_seam_tvalid),
    .seam_tready(seam_tready),
    .seam_tlast(mutant_seam_tlast)
  );

  // lane array: one row-done pulse per level, once the unit has issued the level's last row and,
  // at level 0, once every corridor request has left, since the rows return only after that
  logic searching;

  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
    end else if (level_go) begin
      searching <= 1'b1;
    end else if (rows_done) begin
      searching <= 1'b0;
    end
  end

  always_comb begin
    if (rows_done) begin
      assume (searching && !level_go && !original.issuing && (level != 2'd0 || original_request_idle));
    end
    if (bp_valid) begin
      assume (searching);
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

  `include "relation.svh"

  // reachable states of the original copy
  localparam logic [2:0] REQUEST = 3'd0;
  localparam logic [2:0] SENDING = 3'd1;
  localparam logic [2:0] LEVEL2 = 3'd5;
  localparam logic [2:0] LEVEL1 = 3'd6;
  localparam logic [2:0] LEVEL0 = 3'd7;

  logic [2:0] phase;
  logic       in_level;
  logic       level_matches;
  logic       level_end;
  logic       pipeline;
  logic       quiet;
  logic [7:0] last_row;

  assign phase = u_frame_ctrl.phase;
  assign in_level = (phase == LEVEL2) || (phase == LEVEL1) || (phase == LEVEL0);
  assign level_matches = (phase == LEVEL2) ? (level == 2'd2) : (phase == LEVEL1) ? (level == 2'd1) : (level == 2'd0);
  assign level_end = (original.line_write && original.write_last) || original.written || original.draining || original_level_done;
  assign pipeline = original.first_valid || original.second_valid || original.min_ready || original.tracing;
  assign quiet = !original.issuing && !searching && !pipeline && !original.u_start_gen.active && !level_end;
  assign last_row = (level == 2'd0) ? 8'd255 : (level == 2'd1) ? 8'd127 : 8'd63;

  always_comb begin
    if (started) begin
      // sequencer
      assert (!in_level || level_matches);
      assert (!(u_frame_ctrl.go_pending || level_go) || (in_level && quiet));
      assert (in_level || quiet);
      assert (!(phase != SENDING && !(phase == LEVEL0 && searching)) || original_request_idle);

      assert (phase == LEVEL0 || original.seam_idle);
      assert (!(phase == LEVEL0 && original_level_done) || original.seam_idle);

      // row issue
      assert (!original.issuing || (searching && original.u_start_gen.active && !original.u_start_gen.sequence_descending));
      assert (!searching || !(pipeline || level_end));
      assert (!(searching && !original.issuing) || !original.u_start_gen.active);

      // final minimum and trace
      assert (!original.first_valid || !(original.second_valid || original.min_ready || original.tracing));
      assert (!original.second_valid || !(original.min_ready || original.tracing));
      assert (!original.min_ready || !original.tracing);
      assert (!pipeline || (in_level && !searching && !original.issuing && !level_end));
      assert (!pipeline || (original.u_start_gen.active && original.u_start_gen.sequence_descending));
      assert (!(original.first_valid || original.second_valid || original.min_ready) || original.u_start_gen.row == last_row);
      assert (!original.tracing || (original.u_start_gen.row_ready && original.trace_row != 8'd0
                                    && original.u_start_gen.row == original.trace_row - 8'd1));

      // start generator
      assert (!original.u_start_gen.row_ready || original.u_start_gen.active);
      assert (!original.u_start_gen.active || original.u_start_gen.sequence_level == level);
      assert (!original.u_start_gen.active || original.issuing || pipeline);

      // end of the level, one pulse
      assert (!level_end || (in_level && !original.u_start_gen.active && !original.tracing && !original.issuing && !searching));
      assert (!(original.line_write && original.write_last) || !(original.written || original.draining || original_level_done));
      assert (!original.written || !(original.draining || original_level_done));
      assert (!original.draining || !original_level_done);
      assert (!(original.draining || original.written || (original.line_write && original.write_last))
              || (original.draining == (level == 2'd0)));
    end
  end

  // level-0 trace sequence: a coarse byte is taken at the launch and at each even row stepped from,
  // and the words are fetched two ahead
  logic       descending_fine;
  logic [7:0] consumed;
  logic [4:0] popped;
  logic [4:0] fetched;
  logic [4:0] queued;
  logic [4:0] remaining;
  logic [4:0] target;

  assign descending_fine = original.u_start_gen.active && original.u_start_gen.sequence_descending
                           && original.u_start_gen.sequence_level == 2'd0;
  assign consumed = original.u_start_gen.row_ready ? 8'd1 + ((8'd255 - original.u_start_gen.row) >> 1) : 8'd0;
  assign popped = 5'(consumed >> 3);
  assign fetched = 5'd16 - original.u_start_gen.fetch_left;
  assign queued = 5'(original.u_start_gen.word_count) + 5'(original.u_start_gen.fetch_pending);
  assign remaining = 5'd16 - popped;
  assign target = (remaining < 5'd2) ? remaining : 5'd2;

  always_comb begin
    if (started && descending_fine) begin
      assert (original.u_start_gen.fetch_left <= 5'd16);
      assert (original.u_start_gen.sequence_base == 6'd0 && !original.u_start_gen.sequence_constant);
      assert (original.u_start_gen.coarse_byte == 3'd7 - consumed[2:0]);
      assert (fetched >= popped && fetched - popped == queued);
      assert (original.u_start_gen.fetch_word == 4'd15 - fetched[3:0]);
      assert (queued <= target);
      assert (original.u_start_gen.row_ready || original.u_start_gen.row == 8'd255);
      assert (!original.u_start_gen.row_ready || queued + 5'd1 >= target);
      assert (!(original.u_start_gen.row_ready && queued + 5'd1 == target)
              || (original.u_start_gen.row[0] && consumed[2:0] == 3'd0));
      assert (!(original.u_start_gen.row_ready && !original.u_start_gen.row[0] && original.u_start_gen.row != 8'd0)
              || original.u_start_gen.word_count != 2'd0);
    end
  end

  // output queues hold at most two words
  always_comb begin
    if (started) begin
      assert (2'(original.u_seam_out.write_pointer - original.u_seam_out.read_pointer) != 2'd3);
      assert (2'(original.u_request_out.write_pointer - original.u_request_out.read_pointer) != 2'd3);
    end
  end

  // a level-2 row issue is reachable under the assumptions
  always_comb begin
    cover (started && original_rd_valid && original_rd_row == 7'd2);
  end

  // every output, and the pins of the cut-out backpointer memory, in every cycle after the reset
  always_comb begin
    if (started) begin
      assert (original_level_done == mutant_level_done);
      assert (original_request_idle == mutant_request_idle);
      assert (original_rd_valid == mutant_rd_valid);
      assert (original_rd_level == mutant_rd_level);
      assert (original_rd_row == mutant_rd_row);
      assert (original_rd_start == mutant_rd_start);
      assert (original_previous_push == mutant_previous_push);
      assert (original_previous_column == mutant_previous_column);
      assert (original_srch_wr_en == mutant_srch_wr_en);
      assert (original_srch_wr_addr == mutant_srch_wr_addr);
      assert (original_srch_wr_data == mutant_srch_wr_data);
      assert (original_srch_wr_mask == mutant_srch_wr_mask);
      assert (original_srch_rd_en == mutant_srch_rd_en);
      assert (original_srch_rd_addr == mutant_srch_rd_addr);
      assert (original_req_tdata == mutant_req_tdata);
      assert (original_req_tvalid == mutant_req_tvalid);
      assert (original_seam_tdata == mutant_seam_tdata);
      assert (original_seam_tvalid == mutant_seam_tvalid);
      assert (original_seam_tlast == mutant_seam_tlast);
      assert (original.u_backptr.ce == mutant.u_backptr.ce);
      assert (original.u_backptr.we == mutant.u_backptr.we);
      assert (original.u_backptr.addr == mutant.u_backptr.addr);
      assert (original.u_backptr.wr_data == mutant.u_backptr.wr_data);
    end
  end

endmodule

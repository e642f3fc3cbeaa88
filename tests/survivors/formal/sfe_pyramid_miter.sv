module sfe_pyramid_miter (
  input logic         clk,
  input logic         rst,

  input logic [135:0] pix_tdata,
  input logic         pix_tvalid,
  input logic         pix_tlast,
  input logic [1:0]   pix_tuser,
  input logic [7:0]   mask_cost,

  input logic [3:0]   reg_weight,
  input logic         reg_clear_pending,
  input logic         request_idle,
  input logic         level_done,
  input logic         write_done,

  input logic [2:0]        srch_wr_en,
  input logic [2:0][5:0]   srch_wr_addr,
  input logic [2:0][63:0]  srch_wr_data,
  input logic [2:0][63:0]  srch_wr_mask,
  input logic [2:0]        srch_rd_en,
  input logic [2:0][5:0]   srch_rd_addr,

  input logic [2:0][63:0]  line_read
);

  // ingress, cost stage and sequencer, which feed both copies of the pyramid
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
  logic         frame_wanted;
  logic         corridor_start;
  logic         cb_valid;
  logic         cb_corridor;
  logic         cb_first;
  logic         cb_row_last;
  logic         cb_frame_last;
  logic [7:0]   cb_row;
  logic [4:0]   cb_beat;
  logic [63:0]  cb_cost;
  logic         original_lines_to_search;
  logic         mutant_lines_to_search;
  logic         original_store_done;
  logic         mutant_store_done;

  sfe_pixel_in #(
    .LANES(64)
  ) pixel_in (
    .clk(clk),
    .rst(rst),
    .handshake_rst(rst),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .frame_wanted(frame_wanted),
    .corridor_start(corridor_start),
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

  sfe_cost cost (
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
    .mask_cost(mask_cost),
    .cb_valid(cb_valid),
    .cb_corridor(cb_corridor),
    .cb_first(cb_first),
    .cb_row_last(cb_row_last),
    .cb_frame_last(cb_frame_last),
    .cb_row(cb_row),
    .cb_beat(cb_beat),
    .cb_cost(cb_cost)
  );

  sfe_frame_ctrl original_control (
    .clk(clk),
    .rst(rst),
    .cb_valid(cb_valid),
    .cb_corridor(cb_corridor),
    .cb_first(cb_first),
    .cb_frame_last(cb_frame_last),
    .store_done(original_store_done),
    .frame_wanted(frame_wanted),
    .corridor_start(corridor_start),
    .lines_to_search(original_lines_to_search),
    .reg_weight(reg_weight),
    .reg_clear_pending(reg_clear_pending),
    .clear_consume(),
    .frame_request(),
    .frame_restart(),
    .request_idle(request_idle),
    .level_go(),
    .level(),
    .level_done(level_done),
    .weight(),
    .previous_valid(),
    .stat_frames(),
    .lane_clock_enable()
  );

`ifdef LINES_MUTANT
  // the mutant sequencer hands the line buffers of the mutant copy
  logic mutant_frame_wanted;
  logic mutant_corridor_start;

  sfe_frame_ctrl_mutant mutant_control (
    .clk(clk),
    .rst(rst),
    .cb_valid(cb_valid),
    .cb_corridor(cb_corridor),
    .cb_first(cb_first),
    .cb_frame_last(cb_frame_last),
    .store_done(mutant_store_done),
    .frame_wanted(mutant_frame_wanted),
    .corridor_start(mutant_corridor_start),
    .lines_to_search(mutant_lines_to_search),
    .reg_weight(reg_weight),
    .reg_clear_pending(reg_clear_pending),
    .clear_consume(),
    .frame_request(),
    .frame_restart(),
    .request_idle(request_idle),
    .level_go(),
    .level(),
    .level_done(level_done),
    .weight(),
    .previous_valid(),
    .stat_frames(),
    .lane_clock_enable()
  );
`else
  assign mutant_lines_to_search = original_lines_to_search;
`endif

  logic              original_l1_valid;
  logic [6:0]        original_l1_row;
  logic [2:0]        original_l1_word;
  logic [127:0]      original_l1_data;
  logic              original_l2_valid;
  logic [5:0]        original_l2_row;
  logic [1:0]        original_l2_word;
  logic [127:0]      original_l2_data;
  logic              original_l2_last;
  logic [2:0][63:0]  original_srch_rd_data;
  logic              mutant_l1_valid;
  logic [6:0]        mutant_l1_row;
  logic [2:0]        mutant_l1_word;
  logic [127:0]      mutant_l1_data;
  logic              mutant_l2_valid;
  logic [5:0]        mutant_l2_row;
  logic [1:0]        mutant_l2_word;
  logic [127:0]      mutant_l2_data;
  logic              mutant_l2_last;
  logic [2:0][63:0]  mutant_srch_rd_data;

  sfe_pyramid original (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cb_valid(cb_valid),
    .cb_corridor(cb_corridor),
    .cb_row(cb_row),
    .cb_beat(cb_beat),
    .cb_cost(cb_cost),
    .l1_valid(original_l1_valid),
    .l1_row(original_l1_row),
    .l1_word(original_l1_word),
    .l1_data(original_l1_data),
    .l2_valid(original_l2_valid),
    .l2_row(original_l2_row),
    .l2_word(original_l2_word),
    .l2_data(original_l2_data),
    .l2_last(original_l2_last),
    .write_done(write_done),
    .store_done(original_store_done),
    .lines_to_search(original_lines_to_search),
    .srch_wr_en(srch_wr_en),
    .srch_wr_addr(srch_wr_addr),
    .srch_wr_data(srch_wr_data),
    .srch_wr_mask(srch_wr_mask),
    .srch_rd_en(srch_rd_en),
    .srch_rd_addr(srch_rd_addr),
    .srch_rd_data(original_srch_rd_data)
  );

`ifdef LINES_MUTANT
  sfe_pyramid mutant (
`else
  sfe_pyramid_mutant mutant (
`endif
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cb_valid(cb_valid),
    .cb_corridor(cb_corridor),
    .cb_row(cb_row),
    .cb_beat(cb_beat),
    .cb_cost(cb_cost),
    .l1_valid(mutant_l1_valid),
    .l1_row(mutant_l1_row),
    .l1_word(mutant_l1_word),
    .l1_data(mutant_l1_data),
    .l2_valid(mutant_l2_valid),
    .l2_row(mutant_l2_row),
    .l2_word(mutant_l2_word),
    .l2_data(mutant_l2_data),
    .l2_last(mutant_l2_last),
    .write_done(write_done),
    .store_done(mutant_store_done),
    .lines_to_search(mutant_lines_to_search),
    .srch_wr_en(srch_wr_en),
    .srch_wr_addr(srch_wr_addr),
    .srch_wr_data(srch_wr_data),
    .srch_wr_mask(srch_wr_mask),
    .srch_rd_en(srch_rd_en),
    .srch_rd_addr(srch_rd_addr),
    .srch_rd_data(mutant_srch_rd_data)
  );

  // the line buffers are cut out: both copies read one free word from each
  assign original.u_line0.rd_data = line_read[0];
  assign original.u_line1.rd_data = line_read[1];
  assign original.u_line2.rd_data = line_read[2];
  assign mutant.u_line0.rd_data = line_read[0];
  assign mutant.u_line1.rd_data = line_read[1];
  assign mutant.u_line2.rd_data = line_read[2];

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

  // the search side never reads and writes one address of a line buffer in one cycle, as the block checks
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      assume (!(srch_rd_en[k] && srch_wr_en[k] && srch_rd_addr[k] == srch_wr_addr[k]));
    end
  end

`ifdef SCHEDULE
  // The pyramid's read schedule, which the probe run checks in every run of the locked bench: the fourth
  // read of a level-2 word is never issued with a new word's first, a level-1 word never follows another
  // in the next cycle, and every level-1 word but a row's first continues the row of the word before.
  always_comb begin
    if (!rst) begin
      assume (!(original.read2_fire && original.read2_step == 2'd3));
      assume (!(original.p1_valid && original.v1_valid));
      assume (!(original.p1_valid && original.p1_word != 4'd0) || original.p1_row == original.window1_row);
    end
  end
`endif

`ifdef LINES_MUTANT
  // the backtrack and the lane array, which drive the search side, are idle between a frame's level-0
  // search and its next first beat, and after an engine reset
  always_comb begin
    if (original_control.phase <= 3'd2) begin
      assume (srch_rd_en == 3'b000 && srch_wr_en == 3'b000);
    end
  end

  always_comb begin
    if (started) begin
      assert (frame_wanted == mutant_frame_wanted);
      assert (corridor_start == mutant_corridor_start);
    end
  end
`endif

`ifdef LINES_MUTANT
  // reachable states of the ingress and the sequencer, as the ingress proofs hold them
  localparam logic [2:0] WAITING = 3'd2;
  localparam logic [2:0] INGEST = 3'd3;
  localparam logic [2:0] FLUSH = 3'd4;

  logic [2:0] phase;
  logic       first_ahead;

  assign phase = original_control.phase;
  assign first_ahead = (pb_valid && pb_first) || (cb_valid && cb_first);

  always_comb begin
    if (started) begin
      assert (!(pb_valid && pb_first && pb_corridor));
      assert (!cb_first || (cb_valid && !cb_corridor));
      assert (!cb_corridor || cb_valid);
      assert (!frame_wanted || phase == WAITING);
      assert (!(phase == INGEST || phase == FLUSH) || !original_lines_to_search);
      assert (!pixel_in.padding || pixel_in.phase != 2'd0);
      assert (!(pb_valid && pb_first) || !(cb_valid && cb_first));
      assert (!first_ahead || (phase == WAITING && pixel_in.phase == 2'd1));
      assert (!pixel_in.padding || !pixel_in.row_count[8]);
      assert (!(pixel_in.phase == 2'd1 && !pixel_in.row_count[8]) || phase == INGEST || (phase == WAITING && first_ahead));
      assert (!(pb_valid && !pb_first && !pb_corridor) || phase == INGEST || (phase == WAITING && first_ahead));
      assert (!(cb_valid && !cb_first && !cb_corridor) || phase == INGEST);
    end
  end
`endif

  // every output, and the pins of each line buffer whenever its port is used
  always_comb begin
    if (started) begin
      assert (original_l1_valid == mutant_l1_valid);
      assert (original_l1_row == mutant_l1_row);
      assert (original_l1_word == mutant_l1_word);
      assert (original_l1_data == mutant_l1_data);
      assert (original_l2_valid == mutant_l2_valid);
      assert (original_l2_row == mutant_l2_row);
      assert (original_l2_word == mutant_l2_word);
      assert (original_l2_data == mutant_l2_data);
      assert (original_l2_last == mutant_l2_last);
      assert (original_store_done == mutant_store_done);
      assert (original.u_line0.rd_en == mutant.u_line0.rd_en && original.u_line0.wr_en == mutant.u_line0.wr_en);
      assert (!original.u_line0.rd_en || original.u_line0.rd_addr == mutant.u_line0.rd_addr);
      assert (!original.u_line0.wr_en || (original.u_line0.wr_addr == mutant.u_line0.wr_addr && original.u_line0.wr_data == mutant.u_line0.wr_data && original.u_line0.wr_mask == mutant.u_line0.wr_mask));
      assert (original.u_line1.rd_en == mutant.u_line1.rd_en && original.u_line1.wr_en == mutant.u_line1.wr_en);
      assert (!original.u_line1.rd_en || original.u_line1.rd_addr == mutant.u_line1.rd_addr);
      assert (!original.u_line1.wr_en || (original.u_line1.wr_addr == mutant.u_line1.wr_addr && original.u_line1.wr_data == mutant.u_line1.wr_data && original.u_line1.wr_mask == mutant.u_line1.wr_mask));
      assert (original.u_line2.rd_en == mutant.u_line2.rd_en && original.u_line2.wr_en == mutant.u_line2.wr_en);
      assert (!original.u_line2.rd_en || original.u_line2.rd_addr == mutant.u_line2.rd_addr);
      assert (!original.u_line2.wr_en || (original.u_line2.wr_addr == mutant.u_line2.wr_addr && original.u_line2.wr_data == mutant.u_line2.wr_data && original.u_line2.wr_mask == mutant.u_line2.wr_mask));
    end
  end

endmodule

`timescale 1ns/1ps

module sfe_survivors_probe;

  ningaui_sfe_tb top ();

  localparam logic [2:0] FLUSH = 3'd4;
  localparam logic [2:0] LEVEL2 = 3'd5;
  localparam logic [2:0] LEVEL1 = 3'd6;
  localparam logic [2:0] LEVEL0 = 3'd7;

  int     checked = 0;
  int     failures = 0;
  int     launches = 0;
  int     corridor_beats = 0;
  int     level2_fourth_reads = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("ERROR probe at cycle %0d: %s", top.bench.cycle, text);
  endfunction

  logic [2:0] phase;
  logic       corridor_beat;
  logic       lane_quiet;

  assign phase = top.dut.u_frame_ctrl.phase;
  assign corridor_beat = top.dut.cb_valid && top.dut.cb_corridor;
  assign lane_quiet = !top.dut.u_lane_array.row_valid && !top.dut.u_lane_array.cost_valid
                      && !top.dut.u_lane_array.bp_valid && !top.dut.u_lane_array.rows_done
                      && !top.dut.u_lane_array.u_start_gen.active && !top.dut.u_lane_array.u_start_gen.row_ready
                      && !top.dut.u_lane_array.u_start_gen.fetch_pending;

  // the assumptions of the proofs, in every cycle out of the engine reset
  always @(posedge top.clk) begin
    if (top.rst_n && !top.dut.engine_rst) begin
      checked++;

      // lane_launch
      if (top.dut.u_lane_array.u_start_gen.launch) begin
        launches++;
        if (top.dut.u_lane_array.u_start_gen.active) fail("level-0 launch of the lane array during a sequence");
      end

      // lane_idle
      if (top.dut.rc_valid && !(phase == LEVEL2 || phase == LEVEL1)) fail($sformatf("bank row in phase %0d", phase));
      if (top.dut.previous_push && phase != LEVEL2) fail($sformatf("previous seam in phase %0d", phase));
      if (corridor_beat) begin
        corridor_beats++;
        if (phase != LEVEL0) fail($sformatf("corridor beat in phase %0d", phase));
      end
      if (top.dut.level_done && !(lane_quiet && !top.dut.rc_valid && !top.dut.previous_push && !corridor_beat
                                  && !top.dut.level_go && !top.dut.u_frame_ctrl.go_pending)) begin
        fail("end of a level with the lane array busy");
      end

      // frame_last_row
      if (top.dut.store_done && phase != FLUSH) fail($sformatf("store_done in phase %0d", phase));

      // lines_reset_lost
      if (phase <= 3'd2 && (top.dut.srch_rd_en != 3'b000 || top.dut.srch_wr_en != 3'b000)) begin
        fail($sformatf("search-side line-buffer access in phase %0d", phase));
      end

      // the pyramid's read schedule
      if (top.dut.u_pyramid.read2_issue && top.dut.u_pyramid.read2_step == 2'd3) level2_fourth_reads++;
      if (top.dut.u_pyramid.read2_fire && top.dut.u_pyramid.read2_step == 2'd3) fail("level-2 fourth read with a new word");
      if (top.dut.u_pyramid.p1_valid && top.dut.u_pyramid.v1_valid) fail("level-1 words in consecutive cycles");
      if (top.dut.u_pyramid.p1_valid && top.dut.u_pyramid.p1_word != 4'd0
          && top.dut.u_pyramid.p1_row != top.dut.u_pyramid.window1_row) begin
        fail("level-1 word of another row than the word before");
      end
    end
  end

  final begin
    $display("probe: %0d cycles, %0d lane launches, %0d corridor beats, %0d level-2 fourth reads, %0d failures",
             checked, launches, corridor_beats, level2_fourth_reads, failures);
  end

endmodule

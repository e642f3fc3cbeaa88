`timescale 1ns/1ps

module sfe_counters_tb;

  logic clk = 0;

  always #0.625 clk = ~clk;

  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR counters: %s", text);
  endfunction

  // STATUS counts as the block should hold them
  function automatic int saturate(int value);
`ifdef COUNTER_FAULT
    return value % 65536;
`else
    return value > 65535 ? 65535 : value;
`endif
  endfunction

  function automatic int wrap(int value);
`ifdef COUNTER_FAULT
    return value > 65535 ? 65535 : value;
`else
    return value % 65536;
`endif
  endfunction

  // ingress, which holds STATUS.dropped and STATUS.framing

  logic         pixel_rst = 1;
  logic [135:0] pix_tdata = 0;
  logic         pix_tvalid = 0;
  logic         pix_tready;
  logic         pix_tlast = 0;
  logic [1:0]   pix_tuser = 0;
  logic         frame_wanted = 0;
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
  logic [15:0]  stat_dropped;
  logic [15:0]  stat_framing;

  sfe_pixel_in #(
    .LANES(64)
  ) u_pixel_in (
    .clk(clk),
    .rst(pixel_rst),
    .handshake_rst(pixel_rst),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .frame_wanted(frame_wanted),
    .corridor_start(1'b0),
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
    .stat_dropped(stat_dropped),
    .stat_framing(stat_framing)
  );

  int dropped = 0;
  int framing = 0;
  int rows = 0;
  int events = 0;

  task automatic beat(logic [1:0] kind, logic last);
    pix_tvalid <= 1;
    pix_tuser <= kind;
    pix_tlast <= last;
    pix_tdata <= {8'h0, 128'(rows)};
    do @(posedge clk); while (!pix_tready);
    pix_tvalid <= 0;
    pix_tuser <= 0;
    pix_tlast <= 0;
  endtask

  // the first row of a frame starts with a frame's first beat, 3 after the reset
  function automatic logic [1:0] row_kind();
    return rows % 256 != 0 ? 2'd0 : rows == 0 ? 2'd3 : 2'd1;
  endfunction

  // one beat and pix_tlast, completed by the block with 31 beats
  task automatic short_row();
    beat(row_kind(), 1);
    rows++;
    framing++;
  endtask

  // 32 beats and a 33rd with pix_tlast, which is cut and dropped
  task automatic long_row();
    beat(row_kind(), 0);
    for (int k = 1; k < 32; k++) beat(2'd0, 0);
    beat(2'd0, 1);
    rows++;
    framing++;
    dropped++;
  endtask

  task automatic check_status(string when);
    repeat (40) @(posedge clk);
    if (stat_dropped != 16'(saturate(dropped))) begin
      error($sformatf("%s: STATUS.dropped %0d, expected %0d", when, stat_dropped, saturate(dropped)));
    end
    if (stat_framing != 16'(saturate(framing))) begin
      error($sformatf("%s: STATUS.framing %0d, expected %0d", when, stat_framing, saturate(framing)));
    end
    events++;
  endtask

  task automatic test_status();
    repeat (3) @(posedge clk);
    pixel_rst <= 0;
    @(posedge clk);

    // beats that no phase expects, one a cycle
    for (int target = 65534; target <= 65537; target++) begin
      while (dropped < target) begin
        beat(2'd0, dropped % 32 == 31);
        dropped++;
      end
      check_status($sformatf("after %0d dropped beats", dropped));
    end
    repeat (100) begin
      beat(2'd2, 0);
      dropped++;
    end
    check_status("after 100 more dropped beats");

    @(posedge clk);
    pixel_rst <= 1;
    @(posedge clk);
    pixel_rst <= 0;
    dropped = 0;
    framing = 0;
    check_status("after the engine reset");

    // rows that end early or run long, in frames of 256 rows
    frame_wanted <= 1;
    while (framing < 65534) short_row();
    check_status($sformatf("after %0d short rows", framing));
    long_row();
    check_status("after a long row at 65534");
    short_row();
    check_status("after a short row at 65535");
    long_row();
    check_status("after a long row at 65535");
    repeat (300) short_row();
    check_status("after 300 more short rows");

    @(posedge clk);
    pixel_rst <= 1;
    @(posedge clk);
    pixel_rst <= 0;
    dropped = 0;
    framing = 0;
    check_status("after the second engine reset");
  endtask

  // the counters only ever rise between resets
  logic [15:0] last_dropped = 0;
  logic [15:0] last_framing = 0;

  always @(posedge clk) begin
    if (!pixel_rst && (stat_dropped < last_dropped || stat_framing < last_framing)) begin
      error($sformatf("STATUS fell from %0d, %0d to %0d, %0d", last_framing, last_dropped, stat_framing, stat_dropped));
    end
    last_dropped = pixel_rst ? 16'd0 : stat_dropped;
    last_framing = pixel_rst ? 16'd0 : stat_framing;
  end

  // frame sequencing, which holds FRAMES

  logic        frame_rst = 1;
  logic        cb_valid = 0;
  logic        cb_first = 0;
  logic        cb_frame_last = 0;
  logic        store_done = 0;
  logic        level_done = 0;
  logic        control_wanted;
  logic        corridor_start;
  logic        lines_to_search;
  logic        clear_consume;
  logic        frame_request;
  logic        frame_restart;
  logic        level_go;
  logic [1:0]  level;
  logic [3:0]  frame_weight;
  logic        previous_valid;
  logic [15:0] stat_frames;
  logic        lane_clock_enable;

  sfe_frame_ctrl u_frame_ctrl (
    .clk(clk),
    .rst(frame_rst),
    .cb_valid(cb_valid),
    .cb_corridor(1'b0),
    .cb_first(cb_first),
    .cb_frame_last(cb_frame_last),
    .store_done(store_done),
    .frame_wanted(control_wanted),
    .corridor_start(corridor_start),
    .lines_to_search(lines_to_search),
    .reg_weight(4'd0),
    .reg_clear_pending(1'b0),
    .clear_consume(clear_consume),
    .frame_request(frame_request),
    .frame_restart(frame_restart),
    .request_idle(1'b1),
    .level_go(level_go),
    .level(level),
    .level_done(level_done),
    .weight(frame_weight),
    .previous_valid(previous_valid),
    .stat_frames(stat_frames),
    .lane_clock_enable(lane_clock_enable)
  );

  int frames = 0;
  int frames_checked = 0;
  int frames_most = 0;
  int frames_reported = -1;

  task automatic frame();
    while (!control_wanted) @(posedge clk);
    cb_valid <= 1;
    cb_first <= 1;
    @(posedge clk);
    cb_first <= 0;
    cb_frame_last <= 1;
    @(posedge clk);
    cb_valid <= 0;
    cb_frame_last <= 0;
    store_done <= 1;
    @(posedge clk);
    store_done <= 0;
    for (int k = 0; k < 3; k++) begin
      do @(posedge clk); while (!level_go);
      level_done <= 1;
      @(posedge clk);
      level_done <= 0;
    end
  endtask

  // FRAMES after every edge, one edge after the level-0 search ends
  always @(posedge clk) begin
    if (!frame_rst) begin
      if (stat_frames != 16'(wrap(frames)) && frames != frames_reported) begin
        frames_reported = frames;
        error($sformatf("FRAMES %0d after %0d frames, expected %0d", stat_frames, frames, wrap(frames)));
      end
      frames_checked++;
      if (level_done && level == 2'd0) frames++;
      if (frames > frames_most) frames_most = frames;
    end else begin
      frames = 0;
    end
  end

  task automatic test_frames();
    repeat (3) @(posedge clk);
    frame_rst <= 0;
    while (frames < 65533) frame();
    $display("FRAMES %0d after %0d frames", stat_frames, frames);
    repeat (5) begin
      frame();
      @(posedge clk);
      $display("FRAMES %0d after %0d frames", stat_frames, frames);
    end
    @(posedge clk);
    frame_rst <= 1;
    @(posedge clk);
    frame_rst <= 0;
    @(posedge clk);
    if (stat_frames != 0) error($sformatf("FRAMES %0d after the engine reset", stat_frames));
    frame();
  endtask

  initial begin
    fork
      test_status();
      test_frames();
    join
    repeat (4) @(posedge clk);
    $display("counters: %0d STATUS checks, FRAMES checked in %0d cycles up to %0d frames", events, frames_checked, frames_most);
    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR counters: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

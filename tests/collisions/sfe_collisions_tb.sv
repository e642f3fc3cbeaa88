`timescale 1ns/1ps

module sfe_collisions_tb;

  ningaui_sfe_tb top ();

  int weight_hits = 0;
  int clear_hits = 0;
  int ahead_hits = 0;

  // CONTROL writes at the edge of the copy, and one edge ahead of it
  always @(posedge top.clk) begin
    if (top.dut.u_chain.control_write) begin
      if (top.dut.u_frame_ctrl.first_beat && top.dut.u_frame_ctrl.phase == 3'd2) begin
        $display("copy edge at cycle %0d: CONTROL write %03h, clear pending %0d", top.bench.cycle,
                 {top.dut.u_chain.write_clear, 4'h0, top.dut.u_chain.write_weight}, top.dut.reg_clear_pending);
        if (top.dut.u_chain.write_clear && top.dut.reg_clear_pending) clear_hits++;
        else if (!top.dut.u_chain.write_clear) weight_hits++;
      end
      if (top.dut.pb_valid && top.dut.pb_first) ahead_hits++;
    end
  end

  final begin
    $display("CONTROL writes at the copy edge: %0d of weight, %0d of a clear while one is pending; %0d one edge ahead",
             weight_hits, clear_hits, ahead_hits);
    if (weight_hits != 1 || clear_hits != 1 || ahead_hits != 2) $display("BENCH FAIL");
  end

endmodule

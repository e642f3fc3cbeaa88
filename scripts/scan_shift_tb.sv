`timescale 1ns/1ps

module scan_shift_tb;

  // chain lengths and inversions, traced from the netlist by scan_shift.tcl
  `include "chains.svh"

  localparam int CYCLES = LONGEST + 256;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  ningaui_sfe dut (
    .clk(clk),
    .rst_n(1'b0),
    .cfg_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_tdata('0),
    .pix_tvalid(1'b0),
    .pix_tlast(1'b0),
    .pix_tuser('0),
    .pix_tready(),
    .req_tdata(),
    .req_tvalid(),
    .req_tready(1'b0),
    .seam_tdata(),
    .seam_tvalid(),
    .seam_tlast(),
    .seam_tready(1'b0),
    .cfg_in_data('0),
    .cfg_in_sop(1'b0),
    .cfg_in_valid(1'b0),
    .cfg_in_ready(),
    .cfg_out_data(),
    .cfg_out_sop(),
    .cfg_out_valid(),
    .cfg_out_ready(1'b0)
  );

  always #5 clk = ~clk;

  logic [7:0] sent [CYCLES];
  logic [7:0] seen [CYCLES];
  logic [31:0] lfsr = 32'hace1_2023;

  // A new bit goes in at each falling edge, and the output is sampled just before it. The bit
  // sent at edge t leaves chain k at edge t + LENGTH[k], inverted where the chain inverts.
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[t] = lfsr[7:0] ^ lfsr[15:8];
      scan_in = sent[t];
    end
    check();
    $finish;
  end

  task automatic check();
    int failed = 0;
    for (int k = 0; k < 8; k++) begin
      int compared = 0;
      int wrong = 0;
      int complement = 0;
      int first = -1;
      for (int t = 0; t + LENGTH[k] < CYCLES; t++) begin
        logic expected = sent[t][k] ^ INVERTS[k];
        logic actual = seen[t + LENGTH[k]][k];
        compared++;
        if (actual !== expected) begin
          wrong++;
          if (first < 0) first = t + LENGTH[k];
        end
        if (actual === !expected) complement++;
      end
      if (wrong == 0) begin
        string sense = INVERTS[k] ? "inverting" : "not inverting";
        $display("PASS chain %0d: %0d flops, %s, %0d bits delivered", k, LENGTH[k], sense, compared);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong from cycle %0d", k, LENGTH[k], wrong, compared,
                 first);
        if (complement == compared) $display("  every bit arrives inverted");
        for (int delay = 1; delay + 64 < CYCLES; delay++) begin
          int same = 0;
          int opposite = 0;
          for (int t = 0; t + delay < CYCLES; t++) begin
            same += int'(seen[t + delay][k] === sent[t][k]);
            opposite += int'(seen[t + delay][k] === !sent[t][k]);
          end
          if (same == CYCLES - delay || opposite == CYCLES - delay)
            $display("  the pattern arrives after %0d cycles%s", delay, opposite == CYCLES - delay ? ", inverted" : "");
        end
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failed);
  endtask

endmodule

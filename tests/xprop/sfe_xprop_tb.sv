`timescale 1ns/1ps

module sfe_xprop_tb;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         cfg_rst_n = 0;
  logic [135:0] pix_tdata = 0;
  logic         pix_tvalid = 0;
  logic         pix_tready;
  logic         pix_tlast = 0;
  logic [1:0]   pix_tuser = 0;
  logic [31:0]  req_tdata;
  logic         req_tvalid;
  logic         req_tready = 1;
  logic [15:0]  seam_tdata;
  logic         seam_tvalid;
  logic         seam_tready = 1;
  logic         seam_tlast;
  logic [31:0]  cfg_in_data = 0;
  logic         cfg_in_sop = 0;
  logic         cfg_in_valid = 0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_sop;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  int     errors = 0;
  int     cycle = 0;
  int     checked = 0;
  int     requests = 0;
  int     responses = 0;
  logic   engine_s1 = 1;
  logic   engine_s2 = 1;
  logic   chain_s1 = 1;
  logic   chain_s2 = 1;
  bit     engine_done = 0;
  bit     chain_done = 0;

  ningaui_sfe dut (.*);

  always #0.625 clk = ~clk;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // sampled at each edge: window of each reset, then no unknown control output
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!engine_s2 && (pix_tready !== 0 || req_tvalid !== 0 || seam_tvalid !== 0)) begin
      fail($sformatf("pix_tready %b, req_tvalid %b, seam_tvalid %b while the engine reset clears the block",
                     pix_tready, req_tvalid, seam_tvalid));
    end
    if (!chain_s2 && (cfg_in_ready !== 0 || cfg_out_valid !== 0)) begin
      fail($sformatf("cfg_in_ready %b, cfg_out_valid %b while the chain reset clears the unit", cfg_in_ready, cfg_out_valid));
    end
    if (!engine_s2) engine_done = 1;
    if (!chain_s2) chain_done = 1;

    if (engine_done && chain_done) begin
      checked++;
      if ($isunknown({pix_tready, req_tvalid, seam_tvalid, seam_tlast, cfg_in_ready, cfg_out_valid, cfg_out_sop})) begin
        fail($sformatf("unknown control output: pix_tready %b req_tvalid %b seam_tvalid %b seam_tlast %b cfg_in_ready %b cfg_out_valid %b cfg_out_sop %b",
                       pix_tready, req_tvalid, seam_tvalid, seam_tlast, cfg_in_ready, cfg_out_valid, cfg_out_sop));
      end
      if ($isunknown({req_tdata, seam_tdata, cfg_out_data})) begin
        fail($sformatf("unknown data output: req_tdata %h seam_tdata %h cfg_out_data %h", req_tdata, seam_tdata, cfg_out_data));
      end
      if (req_tvalid === 1 && req_tready) begin
        requests++;
        if (req_tdata !== 32'h6000_0000) fail($sformatf("request %h after the engine reset, expected a restart frame request", req_tdata));
      end
      if (cfg_out_valid === 1 && cfg_out_ready) begin
        responses++;
        if (cfg_out_sop && cfg_out_data !== 32'h0900_0000) fail($sformatf("read response header %h", cfg_out_data));
        if (!cfg_out_sop && cfg_out_data !== 32'h0000_0005) fail($sformatf("read response word %h, expected CONTROL 5", cfg_out_data));
      end
    end

    engine_s2 <= engine_s1;
    engine_s1 <= rst_n;
    chain_s2 <= chain_s1;
    chain_s1 <= cfg_rst_n;
  end

  task automatic put_word(logic [31:0] data, logic sop);
    @(posedge clk);
    cfg_in_valid <= 1;
    cfg_in_data <= data;
    cfg_in_sop <= sop;
    do @(posedge clk); while (cfg_in_ready !== 1);
    cfg_in_valid <= 0;
    cfg_in_data <= 0;
    cfg_in_sop <= 0;
  endtask

  task automatic pulse(bit engine, bit chain, int length);
    @(posedge clk);
    if (engine) rst_n <= 0;
    if (chain) cfg_rst_n <= 0;
    repeat (length) @(posedge clk);
    rst_n <= 1;
    cfg_rst_n <= 1;
    repeat (6) @(posedge clk);
  endtask

  initial begin
    repeat (5000) @(posedge clk);
    fail("watchdog");
    $display("BENCH FAIL");
    $error("four-state run hung");
    $finish;
  end

  // both resets at their minimum length from the unknown start, then each alone
  initial begin
    repeat (2) @(posedge clk);
    rst_n <= 1;
    cfg_rst_n <= 1;
    repeat (6) @(posedge clk);

    put_word(32'h0100_0000, 1);
    put_word(32'h0000_0005, 0);
    put_word(32'h0500_0000, 1);
    put_word(32'h0000_0000, 0);
    repeat (10) @(posedge clk);

    pulse(1, 0, 2);
    pulse(0, 1, 2);
    put_word(32'h0100_0000, 1);
    put_word(32'h0000_0005, 0);
    put_word(32'h0500_0000, 1);
    put_word(32'h0000_0000, 0);
    repeat (10) @(posedge clk);
    pulse(1, 1, 2);

    // the engine idles through a stray beat
    @(posedge clk);
    pix_tvalid <= 1;
    pix_tuser <= 2'd0;
    do @(posedge clk); while (pix_tready !== 1);
    pix_tvalid <= 0;
    repeat (200) @(posedge clk);

    if (requests != 3) fail($sformatf("%0d restart requests, expected 3", requests));
    if (responses != 4) fail($sformatf("%0d read response words, expected 4", responses));
    $display("%0d cycles checked, %0d errors", checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("four-state run failed");
    end
    $finish;
  end

endmodule

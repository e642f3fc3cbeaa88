`timescale 1ns/1ps

module sfe_survivors_tb;

  localparam int LANES = 64;

  logic         clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic [135:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready;
  logic         pix_tlast;
  logic [1:0]   pix_tuser;
  logic [31:0]  req_tdata;
  logic         req_tvalid;
  logic         req_tready;
  logic [15:0]  seam_tdata;
  logic         seam_tvalid;
  logic         seam_tready;
  logic         seam_tlast;
  logic [31:0]  cfg_in_data;
  logic         cfg_in_sop;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_sop;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ningaui_sfe dut (.*);

  longint cycle = 0;
  real    period_ns = 1.25;
  string  test = "";
  int     seed = 1;
  longint limit = 0;
  int     errors = 0;
  bit     finished = 0;
  logic   frame_start;
  logic [31:0] level1_checksum;
  logic   level1_known;

  sfe_source #(.LANES(LANES)) source (
    .clk, .cycle,
    .pix_tdata, .pix_tvalid, .pix_tready, .pix_tlast, .pix_tuser,
    .req_tdata, .req_tvalid, .req_tready
  );

  sfe_blender #(.LANES(LANES)) blender (
    .clk, .cycle, .rst_n,
    .last_ingest_cycle (source.last_ingest_cycle),
    .level1_checksum, .level1_known,
    .seam_tdata, .seam_tvalid, .seam_tready, .seam_tlast
  );

  sfe_chain_host host (
    .clk, .cycle,
    .cfg_in_data, .cfg_in_sop, .cfg_in_valid, .cfg_in_ready,
    .cfg_out_data, .cfg_out_sop, .cfg_out_valid, .cfg_out_ready
  );

  sfe_chain_check chain (
    .clk, .cycle, .cfg_rst_n, .frame_start,
    .in_data (cfg_in_data), .in_sop (cfg_in_sop), .in_valid (cfg_in_valid), .in_ready (cfg_in_ready),
    .out_data (cfg_out_data), .out_sop (cfg_out_sop), .out_valid (cfg_out_valid), .out_ready (cfg_out_ready)
  );

  sfe_stream_check #(.LANES(LANES)) stream (
    .clk, .cycle, .rst_n,
    .pix_tvalid, .pix_tready, .pix_tlast, .pix_tuser,
    .req_tdata, .req_tvalid, .req_tready,
    .seam_tdata, .seam_tvalid, .seam_tready, .seam_tlast,
    .frame_start, .level1_checksum, .level1_known
  );

  initial begin
    clk = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR survivors at cycle %0d: %s", cycle, text);
  endfunction

  // chain packets

  function automatic logic [31:0] header(int dest, int op, int length, int address);
    return {4'(dest), 2'(op), 2'(length), 8'(address), 16'h0};
  endfunction

  function automatic int send(logic [31:0] words [$]);
    int ticket = 0;
    foreach (words[i]) ticket = host.push(words[i], i == 0);
    return ticket;
  endfunction

  task automatic wait_sent(int ticket);
    while (host.words_sent < ticket) @(posedge clk);
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    int mark = host.received.size();
    longint deadline = cycle + 2000;
    bit found = 0;

    void'(send('{header(0, 1, 1, address), 32'h0}));
    value = 32'hdead_beef;
    while (!found && cycle < deadline) begin
      @(posedge clk);
      for (int i = mark; i + 1 < host.received.size() && !found; i++) begin
        if (host.received[i].sop && host.received[i].data == header(0, 2, 1, address)) begin
          found = 1;
          value = host.received[i + 1].data;
        end
      end
    end
    if (!found) error($sformatf("no read response for register %0d", address));
  endtask

  task automatic check_frames(int expected);
    logic [31:0] value;
    read_register(2, value);
    if (value != 32'(expected)) error($sformatf("FRAMES %08h after %0d frames", value, expected));
    else $display("FRAMES %0d after %0d frames", value, expected);
  endtask

  // resets and frames

  task automatic reset();
    @(posedge clk);
    rst_n <= 0;
    cfg_rst_n <= 0;
    repeat (2) @(posedge clk);
    rst_n <= 1;
    cfg_rst_n <= 1;
    @(posedge clk);
  endtask

  task automatic write_weight(int index);
    logic [31:0] word = source.control_word(index);
    wait_sent(send('{header(0, 0, 1, 0), {23'h0, word[12], 4'h0, word[11:8]}}));
    repeat (8) @(posedge clk);
  endtask

  // each frame's weight is written once the frame before it has started, so that it reaches the copy
  // of this frame and not of that one
  task automatic play(string name, int count);
    if (!source.read_list(name, count) || !blender.load(name, count)) return;
    source.release_index = -1;
    write_weight(0);
    source.release_index = 0;
    for (int k = 0; k < count; k++) begin
      while (!(blender.frame == k && stream.busy())) @(posedge clk);
      if (k + 1 < count) begin
        repeat (1500) @(posedge clk);
        write_weight(k + 1);
        source.release_index = k + 1;
      end
    end
    while (blender.frame < count) @(posedge clk);
  endtask

  task automatic finish();
    int total;

    if (finished) return;
    finished = 1;
    repeat (20) @(posedge clk);
    total = errors + source.errors + blender.errors + chain.errors + stream.errors;
    $display("test %s: %0d frames, %0d seam words, %0d cycles", test, blender.frames_done, blender.words, cycle);
    $display("%0d errors", total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", source.cases));
    void'($value$plusargs("cases=%s", blender.cases));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test)
      "penalties": limit = 120000;
      "minimum": limit = 40000;
      "frames": limit = 260000;
      "queue": limit = 160000;
      "flush": limit = 40000;
      default: limit = 1000;
    endcase
  end

  initial begin
    #1;
    while (cycle < limit) @(posedge clk);
    error($sformatf("watchdog: test %s still running after %0d cycles", test, limit));
    finish();
  end

  // tests

  initial begin
    #1;
    case (test)
      "penalties", "minimum", "flush": begin
        reset();
        play(test, test == "penalties" ? 8 : 2);
      end

      // FRAMES past 16, where its fifth bit first carries
      "frames": begin
        reset();
        play("frames", 9);
        check_frames(9);
        play("frames", 9);
        check_frames(18);
      end

      // pixel beats with gaps, so that level-1 and level-2 bank writes meet and a level-2 word waits
      "queue": begin
        source.gap_pct = 30;
        reset();
        play("queue", 6);
      end

      default: error($sformatf("no test named %s", test));
    endcase
    finish();
  end

endmodule

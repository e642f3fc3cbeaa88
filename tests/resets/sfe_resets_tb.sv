`timescale 1ns/1ps

module sfe_resets_tb #(
  parameter int LANES = 64
);

  logic clk = 1;
  real  period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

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
  logic [7:0]   scan_out;

  ningaui_sfe #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .req_tdata(req_tdata),
    .req_tvalid(req_tvalid),
    .req_tready(req_tready),
    .seam_tdata(seam_tdata),
    .seam_tvalid(seam_tvalid),
    .seam_tready(seam_tready),
    .seam_tlast(seam_tlast),
    .cfg_in_data(cfg_in_data),
    .cfg_in_sop(cfg_in_sop),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_sop(cfg_out_sop),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // Inputs change a quarter period after the edge. The simulator lets a flop take a value that a
  // suspended process assigns at the same edge, so a change on the edge would land one cycle early.
  task automatic step();
    @(posedge clk);
    #(period_ns / 4);
  endtask

  string run = "chain";
  int    errors = 0;

  task automatic fail(string text);
    errors++;
    $error("%s: %s", run, text);
  endtask

  // edge numbers and the reset window

  // the values at the falling edge before edge n are the ones that edge n samples
  int edge_next = 0;
  int edge_a = -1;
  int edge_b = -1;

  function automatic string edge_name(int at);
    if (at < edge_b) return at >= edge_a ? $sformatf("A+%0d", at - edge_a) : $sformatf("A-%0d", edge_a - at);
    return $sformatf("B+%0d", at - edge_b);
  endfunction

  task automatic expect_low(string name, logic value);
    if (value) fail($sformatf("%s 1 at %s", name, edge_name(edge_next)));
  endtask

  // transfers seen at each edge

  typedef struct {
    logic [31:0] data;
    logic        sop;
    int          at;
  } word_t;

  logic  pix_taken = 0;
  logic  cfg_in_taken = 0;
  word_t requests[$];
  word_t responses[$];

  always @(negedge clk) begin
    edge_next++;
    pix_taken = pix_tvalid && pix_tready;
    cfg_in_taken = cfg_in_valid && cfg_in_ready;
    if (req_tvalid && req_tready) requests.push_back('{req_tdata, 1'b0, edge_next});
    if (cfg_out_valid && cfg_out_ready) responses.push_back('{cfg_out_data, cfg_out_sop, edge_next});

    if (edge_a > 0 && edge_next > edge_a && edge_next <= edge_b + 1) begin
      if (run == "chain") begin
        expect_low("cfg_in_ready", cfg_in_ready);
        expect_low("cfg_out_valid", cfg_out_valid);
      end else begin
        expect_low("pix_tready", pix_tready);
        expect_low("req_tvalid", req_tvalid);
        expect_low("seam_tvalid", seam_tvalid);
      end
    end
  end

  // sources, each word held until it is transferred

  localparam int WAIT_EDGES = 60;

  task automatic send_word(logic [31:0] data, logic sop, output int at);
    cfg_in_data = data;
    cfg_in_sop = sop;
    cfg_in_valid = 1;
    at = -1;
    for (int n = 0; n < WAIT_EDGES && at < 0; n++) begin
      step();
      if (cfg_in_taken) at = edge_next;
    end
    cfg_in_valid = 0;
    cfg_in_sop = 0;
    cfg_in_data = 0;
  endtask

  task automatic send_beat(logic [1:0] kind, output int at);
    pix_tuser = kind;
    pix_tlast = 0;
    pix_tdata = {8'h0, {8{8'd40, 8'd10}}};
    pix_tvalid = 1;
    at = -1;
    for (int n = 0; n < WAIT_EDGES && at < 0; n++) begin
      step();
      if (pix_taken) at = edge_next;
    end
    pix_tvalid = 0;
    pix_tuser = 0;
    pix_tdata = 0;
  endtask

  // checks

  localparam logic [31:0] RESTART_REQUEST = 32'h6000_0000;

  function automatic logic [31:0] read_header(logic [7:0] address);
    return {4'd0, 2'd1, 2'd1, address, 16'h0};
  endfunction

  task automatic expect_release(string name, int at);
    if (at < 0) fail($sformatf("%s not transferred within %0d edges", name, WAIT_EDGES));
    else if (at != edge_b + 2) fail($sformatf("%s transferred at %s, expected B+2", name, edge_name(at)));
  endtask

  // The response must be the read packet with operation 2 and the register in place of the
  // payload word, each word three edges after its own transfer on cfg_in_*.
  task automatic expect_response(string name, logic [7:0] address, logic [31:0] value, int header_at, int payload_at);
    logic [31:0] header = {4'd0, 2'd2, 2'd1, address, 16'h0};

    repeat (WAIT_EDGES) step();
    if (responses.size() == 0) begin
      fail("no read response on cfg_out_*");
      return;
    end
    if (responses.size() != 2) fail($sformatf("%0d words left cfg_out_*, expected 2", responses.size()));

    if (responses[0].data != header || !responses[0].sop) begin
      fail($sformatf("response header 0x%08h sop %0d, expected 0x%08h sop 1", responses[0].data, responses[0].sop, header));
    end else if (responses[0].at != header_at + 3) begin
      fail($sformatf("response header left at %s, expected %s", edge_name(responses[0].at), edge_name(header_at + 3)));
    end
    if (responses.size() < 2) return;

    if (responses[1].sop) fail("response payload word has sop set");
    if (responses[1].data != value) begin
      fail($sformatf("%s 0x%08h, expected 0x%08h", name, responses[1].data, value));
    end else if (responses[1].at != payload_at + 3) begin
      fail($sformatf("response payload left at %s, expected %s", edge_name(responses[1].at), edge_name(payload_at + 3)));
    end
  endtask

  task automatic expect_restart(string when, int after);
    int count = 0;

    foreach (requests[n]) begin
      if (requests[n].at <= after) continue;
      count++;
      if (requests[n].data != RESTART_REQUEST) begin
        fail($sformatf("request 0x%08h %s, expected 0x%08h", requests[n].data, when, RESTART_REQUEST));
      end
    end
    if (count != 1) fail($sformatf("%0d requests %s, expected one restart request", count, when));
  endtask

  // start: both resets, the restart request accepted, then idle

  task automatic start();
    repeat (4) step();
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (WAIT_EDGES) step();
    expect_restart("after the first reset", 0);
  endtask

  // reset at edges A and A+1, so B = A+2, with one word offered from A+1

  task automatic chain_case();
    int header_at;
    int payload_at;

    responses.delete();
    edge_a = edge_next + 1;
    edge_b = edge_a + 2;
    cfg_rst_n = 0;
    step();
    fork
      begin
        step();
        cfg_rst_n = 1;
      end
      begin
        send_word(read_header(8'h03), 1, header_at);
        send_word(32'h0, 0, payload_at);
      end
    join

    expect_release("header", header_at);
    if (payload_at < 0) fail($sformatf("payload word not transferred within %0d edges", WAIT_EDGES));
    expect_response("MASK_COST", 8'h03, 32'h0000_00ff, header_at, payload_at);
  endtask

  task automatic pixel_case();
    int beat_at;
    int header_at;
    int payload_at;

    edge_a = edge_next + 1;
    edge_b = edge_a + 2;
    rst_n = 0;
    step();
    fork
      begin
        step();
        rst_n = 1;
      end
      send_beat(2'd0, beat_at);
    join

    expect_release("beat", beat_at);
    repeat (WAIT_EDGES) step();
    expect_restart("after the reset", edge_a);

    responses.delete();
    send_word(read_header(8'h01), 1, header_at);
    send_word(32'h0, 0, payload_at);
    if (header_at < 0 || payload_at < 0) fail($sformatf("STATUS read not transferred within %0d edges", WAIT_EDGES));
    expect_response("STATUS", 8'h01, 32'h0000_0001, header_at, payload_at);
  endtask

  initial begin
    void'($value$plusargs("case=%s", run));
    start();
    if (run == "chain") chain_case();
    else if (run == "pixel") pixel_case();
    else fail("unknown case, expected +case=chain or +case=pixel");

    $display("resets %s at %0d lanes: reset at edge %0d, %0d errors", run, LANES, edge_a, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

  initial begin
    #50us;
    $display("BENCH FAIL");
    $fatal(1, "%s: watchdog", run);
  end

endmodule

`timescale 1ns/1ps

module sfe_lane_array_tb;

  localparam int LANES = 64;
  localparam int ROWS = 2048;

`ifdef LANE_LEFT_FIRST
  localparam string EXPECTED = "tests/cases/units/lane_rows_left_first.exp";
`elsif LANE_WRAPPING
  localparam string EXPECTED = "tests/cases/units/lane_rows_wrapping.exp";
`else
  localparam string EXPECTED = "tests/cases/units/lane_rows.exp";
`endif

  logic                 clk = 0;
  logic                 rst = 1;
  logic [3:0]           weight = 0;
  logic                 previous_valid = 0;
  logic                 rc_valid = 0;
  logic                 rc_level = 0;
  logic [6:0]           rc_row = 0;
  logic [6:0]           rc_start = 0;
  logic [LANES*8-1:0]   rc_cost = 0;
  logic                 previous_push = 0;
  logic [5:0]           previous_column = 0;
  logic                 line_rd_en;
  logic [5:0]           line_rd_addr;
  logic                 bp_valid;
  logic [7:0]           bp_row;
  logic [2*LANES-1:0]   bp_data;
  logic                 rows_done;
  logic [16*LANES-1:0]  acc;

  sfe_lane_array #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .level_go(1'b0),
    .level(2'd1),
    .weight(weight),
    .previous_valid(previous_valid),
    .rc_valid(rc_valid),
    .rc_level(rc_level),
    .rc_row(rc_row),
    .rc_start(rc_start),
    .rc_cost(rc_cost),
    .cb_valid(1'b0),
    .cb_corridor(1'b0),
    .cb_row_last(1'b0),
    .cb_row(8'd0),
    .cb_beat(5'd0),
    .cb_cost(64'd0),
    .previous_push(previous_push),
    .previous_column(previous_column),
    .line_rd_en(line_rd_en),
    .line_rd_addr(line_rd_addr),
    .line_rd_data(64'd0),
    .bp_valid(bp_valid),
    .bp_row(bp_row),
    .bp_data(bp_data),
    .rows_done(rows_done),
    .acc(acc)
  );

  always #0.625 clk = ~clk;

  // rows: control word, lane costs, and backpointers above accumulators
  logic [31:0]          control [ROWS];
  logic [8*LANES-1:0]   cost [ROWS];
  logic [18*LANES-1:0]  expected [ROWS];
  int                   rows = 0;

  int errors = 0;
  int checked = 0;
  int saturated = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR lanes: %s", text);
  endfunction

  function automatic bit level_row(int n);
    return n < rows && control[n][16];
  endfunction

  // rows sampled at one edge are checked three edges later
  int stage_row [3] = '{-1, -1, -1};
  int driving = -1;

  always @(posedge clk) begin
    int n;
    logic [15:0] got;
    logic [15:0] want;

    n = stage_row[2];
    if (!rst && n >= 0) begin
      checked++;
      for (int lane = 0; lane < LANES; lane++) begin
        got = acc[16 * lane +: 16];
        want = expected[n][16 * lane +: 16];
        if (got == 16'hffff) saturated++;
        if (got != want) begin
          error($sformatf("row %0d lane %0d: accumulator %0d, expected %0d", n, lane, got, want));
          break;
        end
      end
      if (control[n][14:8] != 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (bp_data[2 * lane +: 2] != expected[n][16 * LANES + 2 * lane +: 2]) begin
            error($sformatf("row %0d lane %0d: backpointer %0d, expected %0d", n, lane,
                            bp_data[2 * lane +: 2], expected[n][16 * LANES + 2 * lane +: 2]));
            break;
          end
        end
      end
      if (bp_valid != (control[n][14:8] != 0) || (bp_valid && bp_row != {1'b0, control[n][14:8]})) begin
        error($sformatf("row %0d: bp_valid %0d bp_row %0d three cycles after the bank row", n, bp_valid, bp_row));
      end
      if (rows_done != (control[n][14:8] == 7'd127)) error($sformatf("row %0d: rows_done %0d", n, rows_done));
    end else if (!rst && (bp_valid || rows_done)) begin
      error($sformatf("bp_valid %0d rows_done %0d with no row in the lanes", bp_valid, rows_done));
    end
    stage_row[2] = stage_row[1];
    stage_row[1] = stage_row[0];
    stage_row[0] = rc_valid ? driving : -1;
  end

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      rc_valid <= 0;
      previous_push <= 0;
      driving <= -1;
    end
  endtask

  initial begin
    bit pushed;

    for (int i = 0; i < ROWS; i++) control[i] = 32'hffff_ffff;
    $readmemh("tests/cases/units/lane_rows.ctl", control);
    $readmemh("tests/cases/units/lane_rows.cost", cost);
    $readmemh(EXPECTED, expected);
    while (rows < ROWS && control[rows] != 32'hffff_ffff) rows++;
    if (rows == 0) error("no rows in tests/cases/units/lane_rows.ctl");

    repeat (4) @(posedge clk);
    rst <= 0;
    idle(2);

    // back to back where possible, so that each update takes the one before it; a level-2 row
    // needs its previous seam column pushed at least one cycle ahead
    pushed = 0;
    for (int n = 0; n < rows; n++) begin
      if (n > 0 && control[n][23:20] != control[n - 1][23:20]) idle(4);
      if (n > 0 && $urandom_range(9) == 0) idle($urandom_range(3, 1));
      if (level_row(n) && !pushed) begin
        @(posedge clk);
        rc_valid <= 0;
        driving <= -1;
        previous_push <= 1;
        previous_column <= control[n][29:24];
      end
      @(posedge clk);
      rc_valid <= 1;
      driving <= n;
      rc_start <= control[n][6:0];
      rc_row <= control[n][14:8];
      rc_level <= control[n][16];
      previous_valid <= control[n][17];
      weight <= control[n][23:20];
      rc_cost <= cost[n];
      pushed = level_row(n + 1) && control[n + 1][23:20] == control[n][23:20];
      previous_push <= pushed;
      previous_column <= pushed ? control[n + 1][29:24] : 6'd0;
    end
    idle(6);

    $display("lanes: %0d rows checked, %0d accumulators read at 65535", checked, saturated);
    if (checked != rows) error($sformatf("%0d of %0d rows checked", checked, rows));
    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR lanes: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

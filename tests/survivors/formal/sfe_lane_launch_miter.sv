module sfe_lane_launch_miter (
  input logic        clk,
  input logic        rst,
  input logic        launch,
  input logic        advance,
  input logic [63:0] rd_data
);

  sfe_lane_start_miter miter (.*);

  // the lane array launches its level-0 sequence once a frame, after the sequence of the frame
  // before has taken its last corridor row
  always_comb begin
    if (launch) begin
      assume (!miter.original.active);
    end
  end

endmodule

`timescale 1ns/1ps

module sfe_lanes_tb #(
  parameter int LANES = 48
);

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

  ningaui_sfe #(.LANES(LANES)) dut (.*);

  sfe_bench #(.LANES(LANES)) bench (.*);

endmodule

`timescale 1ns/1ps

module fwt_tb;

  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         smp_valid;
  logic [159:0] smp_data;
  logic         win_valid;
  logic         win_first;
  logic [159:0] win_data;
  logic         win_refresh;
  logic         win_update;
  logic [205:0] fft_in;
  logic [205:0] fft_out;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_mode;
  logic         scan_en;
  logic [3:0]   scan_clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  fwt dut (.*);

  fwt_bench bench (.*);

endmodule

interface dbe_bench_pins;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk_mod = 0;
  logic [15:0] mod_code = 0;
  logic [31:0] mod_phase = 0;
  logic [3:0]  mod_dither;
  logic        clk_out = 0;
  logic [15:0] out_data;
  logic        out_valid;
  logic        clk_reg = 0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        clk_aon = 0;
  logic        por_n = 1;
  logic        stby_req = 1;
  logic        stby_ack;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
endinterface

module kennet_dbe (
  // west: modulator
  input  logic        clk_mod,
  input  logic [15:0] mod_code,
  input  logic [31:0] mod_phase,
  output logic [3:0]  mod_dither,

  // east: output formatter
  input  logic        clk_out,
  output logic [15:0] out_data,
  output logic        out_valid,

  // south: register port
  input  logic        clk_reg,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // south: always-on clock, reset and standby
  input  logic        clk_aon,
  input  logic        por_n,
  input  logic        stby_req,
  output logic        stby_ack,

  // south: test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule

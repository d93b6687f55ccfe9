module dbe_sram_256x32 (
  input  logic        clk,
  // port 0: read or write
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  // port 1: read
  input  logic        port1_enable,
  input  logic [7:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  // read data change after the falling edge, so the reader registers them at the next rising edge
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (clk),
    .csb1   (~port1_enable),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule

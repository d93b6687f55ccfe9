// simulation model of the kit's 256x32 dual-port SRAM macro
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  // inputs registered at the rising edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // array access at the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg) dout0 <= mem[addr0_reg];
  end

  // a port 1 read of the word that port 0 writes in the same cycle is undefined in the macro;
  // the model returns the inverted old word so that a missing bypass shows
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) dout1 <= ~mem[addr1_reg];
      else dout1 <= mem[addr1_reg];
    end
  end

  // port 0 use by the lookup tables
  // A table's port 0 reads at the edge after an update or host access and writes the sum back to the same word
  // three edges later, except after a host read. Host reads cross the bridge one at a time, so reads without a
  // write-back lie at least 16 edges apart. A pause in the clock clears the history, since por_n can cut a
  // write-back short.
  realtime port0_last_time = 0;
  realtime port0_interval = 0;
  integer port0_edges = 0;
  integer port0_last_unmatched = -1000;
  reg     port0_table = 0;
  reg [2:0] port0_read = 3'b000;
  reg [7:0] port0_read_addr [0:2];
  reg       port0_write;

  initial port0_table = port0_table_name($sformatf("%m"));

  function port0_table_name(input string path);
    port0_table_name = 0;
    for (int i = 0; i + 7 <= path.len(); i++) if (path.substr(i, i + 6) == "u_table") port0_table_name = 1;
  endfunction

  always @(posedge clk0) begin
    port0_edges = port0_edges + 1;
    if (port0_edges > 2 && $realtime - port0_last_time > 1.5 * port0_interval) begin
      port0_read = 3'b000;
      port0_last_unmatched = -1000;
    end
    if (port0_edges > 1) port0_interval = $realtime - port0_last_time;
    port0_last_time = $realtime;
    if (port0_table && port0_edges > 4) begin
      port0_write = !csb0 && !web0;
      if (port0_write && !(port0_read[2] && port0_read_addr[2] == addr0))
        $error("%m: port 0 writes word %0d without a read of it three edges before", addr0);
      if (port0_read[2] && !(port0_write && port0_read_addr[2] == addr0)) begin
        if (port0_edges - port0_last_unmatched < 16)
          $error("%m: port 0 read word %0d %0d edges after the previous read without a write-back",
                 port0_read_addr[2], port0_edges - port0_last_unmatched);
        port0_last_unmatched = port0_edges;
      end
      port0_read = {port0_read[1:0], !csb0 && web0};
      port0_read_addr[2] = port0_read_addr[1];
      port0_read_addr[1] = port0_read_addr[0];
      port0_read_addr[0] = addr0;
    end
  end

endmodule

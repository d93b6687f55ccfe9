module dbe_capture (
  input  logic        clk,
  input  logic        dp_rst_n_src,
  input  logic        test_mode,
  input  logic [15:0] mod_code,
  input  logic [31:0] mod_phase,
  output logic [31:0] table_addr,
  output logic [15:0] code
);

  logic        rst_n;
  logic [15:0] code_in;
  logic [31:0] phase_in;
  logic [7:0]  phase_last;

  dbe_reset_sync u_region_reset (
    .clk         (clk),
    .rst_n_async (dp_rst_n_src),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_in <= '0;
      phase_in <= '0;
      phase_last <= '0;
    end else begin
      code_in <= mod_code;
      phase_in <= mod_phase;
      phase_last <= phase_in[31:24];
    end
  end

  // phase difference modulo 256, lane 0 against lane 3 of the previous group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= '0;
      code <= '0;
    end else begin
      table_addr[7:0] <= phase_in[7:0] - phase_last;
      table_addr[15:8] <= phase_in[15:8] - phase_in[7:0];
      table_addr[23:16] <= phase_in[23:16] - phase_in[15:8];
      table_addr[31:24] <= phase_in[31:24] - phase_in[23:16];
      code <= code_in;
    end
  end

endmodule

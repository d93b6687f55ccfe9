module dbe_cic (
  input  logic        clk,
  input  logic        dp_rst_n_src,
  input  logic        test_mode,
  input  logic [63:0] cancel_out,
  output logic [21:0] cic_out
);

  localparam int LANES = 4;
  localparam int WIDTH = 22;
  localparam int PAIRS = 5;
  localparam int ROWS = 9;

  logic               rst_n;
  logic signed [15:0] sample [LANES];
  logic signed [15:0] previous [LANES];
  logic signed [15:0] earlier [2];
  logic signed [16:0] pair [PAIRS];
  logic [WIDTH-1:0]   row [ROWS];
  logic [WIDTH-1:0]   reduced [2];
  logic [WIDTH-1:0]   partial_sum;
  logic [WIDTH-1:0]   partial_carry;

  dbe_reset_sync u_region_reset (
    .clk         (clk),
    .rst_n_async (dp_rst_n_src),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sample
    assign sample[lane] = cancel_out[16 * lane + 15 : 16 * lane];
  end

  // two previous groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        previous[lane] <= '0;
      end
      earlier[0] <= '0;
      earlier[1] <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        previous[lane] <= sample[lane];
      end
      earlier[0] <= previous[2];
      earlier[1] <= previous[3];
    end
  end

  // symmetric pairs, edge 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < PAIRS; index++) begin
        pair[index] <= '0;
      end
    end else begin
      pair[0] <= sample[3] + earlier[0];
      pair[1] <= sample[2] + earlier[1];
      pair[2] <= sample[1] + previous[0];
      pair[3] <= sample[0] + previous[1];
      pair[4] <= previous[3] + previous[2];
    end
  end

  // Weights 1, 3, 6, 10 and 12 as shifted rows. Each row has its sign bit inverted, and the corrections sum to
  // -2^21, which modulo 2^22 is the set bit 21 of the first row.
  assign row[0] = {1'b1, 4'b0, ~pair[0][16], pair[0][15:0]};
  assign row[1] = {4'b0, ~pair[1][16], pair[1][15:0], 1'b0};
  assign row[2] = {5'b0, ~pair[1][16], pair[1][15:0]};
  assign row[3] = {3'b0, ~pair[2][16], pair[2][15:0], 2'b0};
  assign row[4] = {4'b0, ~pair[2][16], pair[2][15:0], 1'b0};
  assign row[5] = {2'b0, ~pair[3][16], pair[3][15:0], 3'b0};
  assign row[6] = {4'b0, ~pair[3][16], pair[3][15:0], 1'b0};
  assign row[7] = {2'b0, ~pair[4][16], pair[4][15:0], 3'b0};
  assign row[8] = {3'b0, ~pair[4][16], pair[4][15:0], 2'b0};

  dbe_compressor_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS),
    .OUTPUTS (2)
  ) u_tree (
    .operand (row),
    .result  (reduced)
  );

  // weighted sum, edge 11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum <= reduced[0];
      partial_carry <= reduced[1];
    end
  end

  // final add, edge 12
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cic_out <= '0;
    end else begin
      cic_out <= partial_sum + partial_carry;
    end
  end

endmodule

module dbe_gain_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] difference,
  input  logic signed [15:0] gain,
  input  logic [3:0]         code,
  output logic signed [15:0] result
);

  localparam int WIDTH = 34;
  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;

  logic [DIGITS-1:0] negative;
  logic [WIDTH-1:0]  row [ROWS];
  logic [WIDTH-1:0]  reduced [2];
  logic [WIDTH-1:0]  partial_sum;
  logic [WIDTH-1:0]  partial_carry;
  logic              low_carry;
  logic [19:0]       shifted;
  logic              overflow;
  logic [15:0]       saturated;

  // Booth rows for -difference * gain. The sign extension of every row is folded into its top bits (the usual
  // 1, ~s prefix), and each row also carries the negation carry of the row before it.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]  window;
    logic        one;
    logic        two;
    logic [18:0] magnitude;
    logic [18:0] field;

    if (digit == 0) begin : g_first_window
      assign window = {gain[1:0], 1'b0};
    end else begin : g_next_window
      assign window = gain[2 * digit + 1 : 2 * digit - 1];
    end

    assign one = window[1] ^ window[0];
    assign two = window[2] ? ~(window[1] | window[0]) : window[1] & window[0];
    assign negative[digit] = ~window[2];
    assign magnitude = {19{one}} & {difference[17], difference} | {19{two}} & {difference, 1'b0};
    assign field = magnitude ^ {19{negative[digit]}};

    // (c - 8) * 2^25 is the code with bit 3 inverted and sign-extended, placed in the free top of the first row
    if (digit == 0) begin : g_first_row
      assign row[0] = {{6{~code[3]}}, code[2:0], 4'b0, ~field[18], field[18], field[18], field[17:0]};
    end else begin : g_next_row
      assign row[digit] = WIDTH'({1'b1, ~field[18], field[17:0], 1'b0, negative[digit - 1]}) << (2 * digit - 2);
    end
  end

  // (c - 8) * 2^11 - floor(p / 2^14) equals floor(((c - 8) * 2^25 + 2^14 - 1 - p) / 2^14), so the rows add 2^14 - 1
  // and a single shift follows the sum
  assign row[DIGITS] = WIDTH'({negative[DIGITS - 1], 14'h3fff});

  dbe_compressor_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS),
    .OUTPUTS (2)
  ) u_tree (
    .operand (row),
    .result  (reduced)
  );

  // first stage, edge 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum <= reduced[0];
      partial_carry <= reduced[1];
    end
  end

  // Final add and saturation, edge 9. Bits below 14 are dropped by the shift, so only their carry is formed, as the
  // comparison partial_carry > ~partial_sum on those bits.
  assign low_carry = partial_carry[13:0] > ~partial_sum[13:0];
  assign shifted = partial_sum[WIDTH-1:14] + partial_carry[WIDTH-1:14] + 20'(low_carry);
  assign overflow = shifted[19:15] != {5{shifted[19]}};
  assign saturated = overflow ? {shifted[19], {15{~shifted[19]}}} : shifted[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= saturated;
    end
  end

endmodule

module dbe_halfband #(
  parameter int TAPS = 31
) (
  input  logic        clk,
  input  logic        dp_rst_n_src,
  input  logic        test_mode,
  input  logic [21:0] cic_out,
  input  logic        run,
  output logic [15:0] hb_data,
  output logic        hb_write
);

  if (!dbe_halfband_coefficients::legal(TAPS)) begin : g_illegal_taps
    $fatal(1, "dbe_halfband: TAPS must be 23, 27, 31, 35, 39, 43 or 47");
  end

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int PAIRS = (TAPS + 1) / 4;
  localparam int OPERANDS = PAIRS + 1;
  localparam int SLOTS = (OPERANDS + 1) / 2;
  localparam int POSITIONS = 17;
  localparam int WIDTH = dbe_halfband_coefficients::sum_width(TAPS);
  localparam int LOW = 21;
  localparam int HIGH = WIDTH - LOW;

  // count reaches TAPS + 19 just before edge 18 of group TAPS + 2, the first valid output
  localparam int START = TAPS + 19;
  localparam int COUNT_WIDTH = $clog2(START + 1);

  // operand k < PAIRS is the symmetric pair of taps 2k and TAPS - 1 - 2k, operand PAIRS is the centre tap
  function automatic int weight(int operand);
    if (operand >= OPERANDS) begin
      return 0;
    end
    if (operand < PAIRS) begin
      return dbe_halfband_coefficients::coefficient(TAPS, 2 * operand);
    end
    return dbe_halfband_coefficients::coefficient(TAPS, CENTRE);
  endfunction

  // canonical signed digit of value at position: -1, 0 or 1
  function automatic int digit(int value, int position);
    int rest;
    int result;
    rest = value;
    result = 0;
    for (int index = 0; index <= position; index++) begin
      result = rest[0] ? (rest[1] ? -1 : 1) : 0;
      rest = (rest - result) >>> 1;
    end
    return result;
  endfunction

  function automatic int digit_count(int value);
    int count;
    count = 0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (digit(value, position) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // position of the nonzero digit of the given rank, counted from the least significant, or -1
  function automatic int digit_position(int value, int rank);
    int count;
    count = 0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (digit(value, position) != 0) begin
        if (count == rank) begin
          return position;
        end
        count++;
      end
    end
    return -1;
  endfunction

  // slot s takes operand 2s in the first cycle of the sum and operand 2s + 1 in the second
  function automatic int slot_rows(int slot);
    int first;
    int second;
    first = digit_count(weight(2 * slot));
    second = digit_count(weight(2 * slot + 1));
    return first > second ? first : second;
  endfunction

  function automatic int rows_before(int slot);
    int count;
    count = 0;
    for (int index = 0; index < slot; index++) begin
      count += slot_rows(index);
    end
    return count;
  endfunction

  // Every row holds its operand with the sign bit inverted. The offset removes those bits, completes the negated
  // rows and adds the rounding constant 2^20.
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] total;
    int               value;
    total = WIDTH'(1) << 20;
    for (int operand = 0; operand < OPERANDS; operand++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        value = digit(weight(operand), position);
        if (value != 0) begin
          total = total - (WIDTH'(1) << (22 + position));
        end
        if (value < 0) begin
          total = total + (WIDTH'(1) << position);
        end
      end
    end
    return total;
  endfunction

  localparam int TERM_ROWS = rows_before(SLOTS);
  localparam int ROWS = TERM_ROWS + 2;
  localparam logic [WIDTH-1:0] OFFSET = offset();

  logic                   rst_n;
  logic                   phase;
  logic [COUNT_WIDTH-1:0] count;
  logic signed [21:0]     history [TAPS - 1];
  logic signed [21:0]     window [TAPS];
  logic signed [22:0]     operand [SLOTS];
  logic [WIDTH-1:0]       row [ROWS];
  logic [WIDTH-1:0]       reduced [2];
  logic [WIDTH-1:0]       partial_sum;
  logic [WIDTH-1:0]       partial_carry;
  logic                   low_carry;
  logic [HIGH-1:0]        high_sum;
  logic [HIGH-1:0]        high_carry;
  logic [HIGH-1:0]        rounded;
  logic                   overflow;
  logic [15:0]            saturated;

  dbe_reset_sync u_region_reset (
    .clk         (clk),
    .rst_n_async (dp_rst_n_src),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // group parity and start count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      count <= '0;
    end else begin
      phase <= ~phase;
      if (count != COUNT_WIDTH'(START)) begin
        count <= count + 1'b1;
      end
    end
  end

  // sample history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < TAPS - 1; index++) begin
        history[index] <= '0;
      end
    end else begin
      history[0] <= cic_out;
      for (int index = 1; index < TAPS - 1; index++) begin
        history[index] <= history[index - 1];
      end
    end
  end

  assign window[0] = cic_out;
  for (genvar index = 1; index < TAPS; index++) begin : g_window
    assign window[index] = history[index - 1];
  end

  // The sum of odd group n takes two cycles on one set of pre-adders and one tree. phase is high while cic_out
  // holds x(n), when the pre-adders form the first operands of every slot. In the next cycle the history has moved
  // on by one sample and they form the second operands.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int FIRST = 2 * slot;
    localparam int SECOND = 2 * slot + 1;
    localparam int FIRST_WEIGHT = weight(FIRST);
    localparam int SECOND_WEIGHT = weight(SECOND);
    localparam int BASE = rows_before(slot);

    logic signed [21:0] near;
    logic signed [21:0] far;

    // pre-adder inputs
    if (SECOND < PAIRS) begin : g_pairs
      assign near = phase ? window[2 * FIRST] : window[2 * SECOND + 1];
      assign far = phase ? window[TAPS - 1 - 2 * FIRST] : window[TAPS - 2 * SECOND];
    end else if (SECOND == PAIRS) begin : g_pair_centre
      assign near = phase ? window[2 * FIRST] : window[CENTRE + 1];
      assign far = phase ? window[TAPS - 1 - 2 * FIRST] : '0;
    end else begin : g_centre
      assign near = window[CENTRE];
      assign far = '0;
    end

    // pre-adders, edges 13 and 14
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand[slot] <= '0;
      end else begin
        operand[slot] <= near + far;
      end
    end

    // coefficient rows, one digit of each operand per row, taken in the order of their positions
    for (genvar rank = 0; rank < slot_rows(slot); rank++) begin : g_row
      localparam int FIRST_POSITION = digit_position(FIRST_WEIGHT, rank);
      localparam int SECOND_POSITION = digit_position(SECOND_WEIGHT, rank);

      logic [WIDTH-1:0] first_term;
      logic [WIDTH-1:0] second_term;

      if (FIRST_POSITION < 0) begin : g_first_none
        assign first_term = '0;
      end else if (digit(FIRST_WEIGHT, FIRST_POSITION) > 0) begin : g_first_add
        assign first_term = WIDTH'({~operand[slot][22], operand[slot][21:0]}) << FIRST_POSITION;
      end else begin : g_first_subtract
        assign first_term = WIDTH'({operand[slot][22], ~operand[slot][21:0]}) << FIRST_POSITION;
      end

      if (SECOND_POSITION < 0) begin : g_second_none
        assign second_term = '0;
      end else if (digit(SECOND_WEIGHT, SECOND_POSITION) > 0) begin : g_second_add
        assign second_term = WIDTH'({~operand[slot][22], operand[slot][21:0]}) << SECOND_POSITION;
      end else begin : g_second_subtract
        assign second_term = WIDTH'({operand[slot][22], ~operand[slot][21:0]}) << SECOND_POSITION;
      end

      assign row[BASE + rank] = phase ? second_term : first_term;
    end
  end

  // carry-save sum, edges 14 and 15: the first cycle adds the offset, the second the first cycle's result
  assign row[TERM_ROWS] = phase ? partial_sum : OFFSET;
  assign row[TERM_ROWS + 1] = phase ? partial_carry : '0;

  dbe_compressor_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS),
    .OUTPUTS (2)
  ) u_tree (
    .operand (row),
    .result  (reduced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum <= reduced[0];
      partial_carry <= reduced[1];
    end
  end

  // Final add over edges 16 and 17, taken after the second cycle of the sum. Bits below 21 are dropped by the output
  // shift, so only their carry is kept, formed as the comparison partial_carry > ~partial_sum on those bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_carry <= 1'b0;
      high_sum <= '0;
      high_carry <= '0;
    end else if (!phase) begin
      low_carry <= partial_carry[LOW-1:0] > ~partial_sum[LOW-1:0];
      high_sum <= partial_sum[WIDTH-1:LOW];
      high_carry <= partial_carry[WIDTH-1:LOW];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      rounded <= high_sum + high_carry + HIGH'(low_carry);
    end
  end

  // saturation and write, edge 18
  assign overflow = rounded[HIGH-1:15] != {(HIGH - 15){rounded[HIGH-1]}};
  assign saturated = overflow ? {rounded[HIGH-1], {15{~rounded[HIGH-1]}}} : rounded[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_data <= '0;
      hb_write <= 1'b0;
    end else begin
      hb_data <= saturated;
      hb_write <= ~phase && count == COUNT_WIDTH'(START) && run;
    end
  end

endmodule

module dbe_compressor_tree #(
  parameter int WIDTH = 16,
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2
) (
  input  logic [WIDTH-1:0] operand [INPUTS],
  output logic [WIDTH-1:0] result [OUTPUTS]
);

  localparam int ADDERS = INPUTS - OUTPUTS;
  localparam int NODES = INPUTS + 2 * ADDERS;

  if (OUTPUTS < 2 || INPUTS < OUTPUTS) begin : g_illegal_size
    $fatal(1, "dbe_compressor_tree needs INPUTS >= OUTPUTS >= 2");
  end

  logic [WIDTH-1:0] node [NODES];

  for (genvar index = 0; index < INPUTS; index++) begin : g_operand
    assign node[index] = operand[index];
  end

  // Each adder takes the three oldest rows and appends its sum and carry. Taking the rows in this order gives the
  // same number of adder levels as a Wallace tree.
  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic [WIDTH-2:0] majority;

    assign first = node[3 * adder];
    assign second = node[3 * adder + 1];
    assign third = node[3 * adder + 2];
    assign majority = first[WIDTH-2:0] & second[WIDTH-2:0] | third[WIDTH-2:0] & (first[WIDTH-2:0] | second[WIDTH-2:0]);
    assign node[INPUTS + 2 * adder] = first ^ second ^ third;
    assign node[INPUTS + 2 * adder + 1] = {majority, 1'b0};
  end

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_result
    assign result[index] = node[3 * ADDERS + index];
  end

endmodule

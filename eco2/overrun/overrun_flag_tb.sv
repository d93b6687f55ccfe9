`timescale 1ns/1ps

module overrun_flag_tb;

  // clk_mod's period, a parameter so that each grade runs at its own clock (overrun_unit.sh sets it from
  // MOD_PERIOD_NS)
  parameter real WRITE_PERIOD = 12.5;
  localparam real READ_PERIOD = 20.0;
  localparam int DEPTH = 8;

  // The request passes two synchronizer stages, so the clear acts on the third write edge after it rises, the
  // same edge on which the acknowledge rises.
  localparam int CLEAR_EDGE = 3;

  logic        write_clk = 1'b0;
  logic        read_clk = 1'b0;
  logic        read_clk_running = 1'b1;
  logic        rst_n_src = 1'b0;
  logic        hb_write = 1'b0;
  logic [15:0] hb_data = 16'h0;
  logic        overrun_clear_request = 1'b0;

  wire        overrun;
  wire        overrun_clear_ack;
  wire        out_valid;
  wire [15:0] out_data;

  dbe_out_fifo dut (
    .write_clk             (write_clk),
    .read_clk              (read_clk),
    .rst_n_src             (rst_n_src),
    .test_mode             (1'b0),
`ifdef GATED_WRITE_SIDE
    .scan_en               (1'b0),
`endif
    .hb_write              (hb_write),
    .hb_data               (hb_data),
    .overrun               (overrun),
    .overrun_clear_ack     (overrun_clear_ack),
    .overrun_clear_request (overrun_clear_request),
    .out_valid             (out_valid),
    .out_data              (out_data)
  );

  // clocks
  always #(WRITE_PERIOD / 2) write_clk = ~write_clk;

  // clk_out stops low, as the formatter stops it
  initial begin
    #3.1;
    forever begin
      #(READ_PERIOD / 2);
      if (read_clk_running || read_clk) read_clk = ~read_clk;
    end
  end

  // checks
  integer checks = 0;
  integer failures = 0;
  string first_failure = "";

  task automatic check(input logic passed, input string what);
    checks = checks + 1;
    if (!passed) begin
      failures = failures + 1;
      if (failures <= 20) $display("FAIL at %0.3f ns: %0s", $realtime, what);
      if (failures == 1) first_failure = $sformatf("%0s at %0.3f ns", what, $realtime);
    end
  endtask

  task automatic check_flag(input logic expected, input string what);
    check(overrun === expected, $sformatf("%0s: overrun %b, expected %b", what, overrun, expected));
  endtask

  task automatic check_ack(input logic expected, input string what);
    check(overrun_clear_ack === expected,
          $sformatf("%0s: overrun_clear_ack %b, expected %b", what, overrun_clear_ack, expected));
  endtask

  // inputs change 1 ns after a write edge, and the internal state is looked at 1 ns later
  task automatic write_edge();
    @(posedge write_clk);
    #1;
  endtask

  task automatic write_sample(input logic dropped, input string what);
    hb_write = 1'b1;
    hb_data = hb_data + 16'h0101;
    #1;
    check(dut.drop === dropped, $sformatf("%0s: drop %b before the edge, expected %b", what, dut.drop, dropped));
    write_edge();
    hb_write = 1'b0;
  endtask

  task automatic fill(input string what);
    for (int word = 0; word < DEPTH; word++) begin
      write_sample(1'b0, $sformatf("%0s, word %0d", what, word));
      check_flag(1'b0, $sformatf("%0s, word %0d kept", what, word));
    end
  endtask

  // One four-phase clear with the FIFO full. A sample is dropped on write edge drop_edge counted from the rise of
  // the request (0 for none). The request stays high for three edges after CLEAR_EDGE, with the acknowledge already
  // high, and a drop there must not be cleared a second time.
  task automatic clear_flag(input int drop_edge, input string what);
    logic expected;
    logic clear_due;
    logic drop_due;
    string step;

    expected = overrun;
    overrun_clear_request = 1'b1;
    for (int edge_number = 1; edge_number <= CLEAR_EDGE + 3; edge_number++) begin
      step = $sformatf("%0s, edge %0d after the request", what, edge_number);
      hb_write = edge_number == drop_edge;
      hb_data = hb_data + 16'h0101;
      #1;
      clear_due = dut.clear;
      drop_due = dut.drop;
      write_edge();
      hb_write = 1'b0;

      // the edge must be the one intended, seen from inside
      check(clear_due === (edge_number == CLEAR_EDGE), $sformatf("%0s: clear %b before the edge", step, clear_due));
      check(drop_due === (edge_number == drop_edge), $sformatf("%0s: drop %b before the edge", step, drop_due));

      if (edge_number == drop_edge) expected = 1'b1;
      else if (edge_number == CLEAR_EDGE) expected = 1'b0;
      check_flag(expected, step);
      check_ack(edge_number >= CLEAR_EDGE, step);
    end

    // acknowledge follows the fall
    overrun_clear_request = 1'b0;
    for (int edge_number = 1; edge_number <= CLEAR_EDGE + 1; edge_number++) begin
      step = $sformatf("%0s, edge %0d after the request fell", what, edge_number);
      write_edge();
      check_flag(expected, step);
      check_ack(edge_number < CLEAR_EDGE, step);
    end
  endtask

  task automatic idle(input int edges, input logic expected, input string what);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      write_edge();
      check_flag(expected, $sformatf("%0s, edge %0d", what, edge_number));
    end
  endtask

  initial begin
    // reset with both clocks running, then stop clk_out so that the FIFO fills
    #100;
    check_flag(1'b0, "in reset");
    check_ack(1'b0, "in reset");
    rst_n_src = 1'b1;
    #100;
    read_clk_running = 1'b0;
    write_edge();

    // set by a drop
    fill("first fill");
    idle(4, 1'b0, "full, no write");
    write_sample(1'b1, "first drop");
    check_flag(1'b1, "after the first drop");
    idle(6, 1'b1, "held after the first drop");

    // cleared without a drop, then set again
    clear_flag(0, "clear without a drop");
    idle(4, 1'b0, "held clear");
    write_sample(1'b1, "drop after the clear");
    check_flag(1'b1, "after the drop that follows the clear");

    // drop on the edge that takes the clear
    clear_flag(CLEAR_EDGE, "drop on the clear edge");
    idle(4, 1'b1, "held after the drop on the clear edge");

    // the next clear still clears it
    clear_flag(0, "clear after the kept drop");

    // drops just before and just after the clear edge
    write_sample(1'b1, "drop before a clear");
    clear_flag(CLEAR_EDGE - 1, "drop one edge before the clear edge");
    clear_flag(CLEAR_EDGE + 1, "drop one edge after the clear edge");
    repeat (2) clear_flag(0, "clear of a clear flag");

    // write-side reset clears the flag and the acknowledge at once
    write_sample(1'b1, "drop before the reset");
    overrun_clear_request = 1'b1;
    repeat (CLEAR_EDGE) write_edge();
    check_ack(1'b1, "request held before the reset");
    rst_n_src = 1'b0;
    #1;
    check_flag(1'b0, "in the second reset");
    check_ack(1'b0, "in the second reset");
    overrun_clear_request = 1'b0;
    write_edge();
    rst_n_src = 1'b1;
    repeat (4) write_edge();
    check_ack(1'b0, "after the second reset");
    fill("fill after the reset");
    write_sample(1'b1, "first drop after the reset");
    check_flag(1'b1, "after the first drop after the reset");

    if (failures == 0) $display("OVERRUN UNIT PASS: %0d checks", checks);
    else $display("OVERRUN UNIT FAIL: %0s (%0d of %0d checks failed)", first_failure, failures, checks);
    $finish(0);
  end

  // watchdog
  initial begin
    #20_000;
    $display("OVERRUN UNIT FAIL: watchdog at %0.3f ns", $realtime);
    $finish(0);
  end

endmodule

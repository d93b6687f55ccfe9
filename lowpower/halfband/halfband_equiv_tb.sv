`timescale 1ns/1ps
module halfband_equiv_tb #(
  parameter int TAPS = 47,
  parameter int CYCLES = 200000
);

  localparam int PAIRS = (TAPS + 1) / 4;
  localparam int SLOTS = (PAIRS + 2) / 2;

  logic        clk;
  logic        dp_rst_n_src;
  logic [21:0] cic_out;
  logic        run;
  logic [15:0] data_reference;
  logic [15:0] data_split;
  logic        write_reference;
  logic        write_split;
  logic        checking;
  int          errors;
  int          writes;
  int          compared;
  int          resets;
  int          stops;

  dbe_halfband_reference #(
    .TAPS (TAPS)
  ) u_reference (
    .clk          (clk),
    .dp_rst_n_src (dp_rst_n_src),
    .test_mode    (1'b0),
    .cic_out      (cic_out),
    .run          (run),
    .hb_data      (data_reference),
    .hb_write     (write_reference)
  );

  dbe_halfband #(
    .TAPS (TAPS)
  ) u_split (
    .clk          (clk),
    .dp_rst_n_src (dp_rst_n_src),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .cic_out      (cic_out),
    .run          (run),
    .hb_data      (data_split),
    .hb_write     (write_split)
  );

  // compare just before every rising edge, after inputs and state have settled
  task automatic compare();
    if (data_reference !== data_split || write_reference !== write_split) begin
      errors++;
      if (errors < 10) $display("mismatch at %0t: hb_data %h/%h hb_write %b/%b", $time, data_reference, data_split,
                                write_reference, write_split);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (u_reference.operand[slot] !== u_split.operand[slot]) begin
        errors++;
        if (errors < 10) $display("mismatch at %0t: operand[%0d] %h/%h", $time, slot, u_reference.operand[slot],
                                  u_split.operand[slot]);
      end
    end
    if (u_reference.partial_sum !== u_split.partial_sum || u_reference.partial_carry !== u_split.partial_carry ||
        u_reference.phase !== u_split.phase || u_reference.count !== u_split.count) begin
      errors++;
      if (errors < 10) $display("mismatch at %0t: sum or control", $time);
    end
    compared++;
    if (write_split) writes++;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    writes = 0;
    compared = 0;
    resets = 0;
    stops = 0;
    checking = 1'b0;
    clk = 1'b0;
    dp_rst_n_src = 1'b0;
    cic_out = '0;
    run = 1'b0;
    #20;
    dp_rst_n_src = 1'b1;
    #3;
    checking = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // low half: new inputs, occasional asynchronous reset, occasional stopped clock
      cic_out = 22'($urandom);
      if ($urandom_range(99) < 3) cic_out = $urandom_range(1) ? 22'h1fffff : 22'h200000;
      run = $urandom_range(15) != 0;
      if ($urandom_range(999) == 0) begin
        #2;
        dp_rst_n_src = 1'b0;
        resets++;
      end else if (!dp_rst_n_src && $urandom_range(3) == 0) begin
        #2;
        dp_rst_n_src = 1'b1;
      end else begin
        #2;
      end
      #2;
      if ($urandom_range(199) == 0) begin
        stops++;
        #(12.5 * $urandom_range(1, 5));
      end
      #2.25;
      compare();
      clk = 1'b1;
      #6.25;
      clk = 1'b0;
    end
    $display("TAPS %0d: %0d cycles compared, %0d writes, %0d resets, %0d clock stops, %0d errors", TAPS, compared,
             writes, resets, stops, errors);
    if (errors == 0) $display("EQUIV PASS");
    else $display("EQUIV FAIL");
    $finish;
  end

endmodule

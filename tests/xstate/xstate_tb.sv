`timescale 1ns/1ps

module xstate_tb;

  logic        clk_mod = 1'b0;
  logic        clk_out = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_aon = 1'b0;
  logic        por_n = 1'b0;
  logic        stby_req = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic [15:0] mod_code = 16'h0;
  logic [31:0] mod_phase = 32'h0;

  wire [3:0]  mod_dither;
  wire [15:0] out_data;
  wire        out_valid;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        stby_ack;
  wire [7:0]  scan_out;

  integer errors = 0;
  integer checks = 0;

  kennet_dbe dut (
    .clk_mod    (clk_mod),
    .mod_code   (mod_code),
    .mod_phase  (mod_phase),
    .mod_dither (mod_dither),
    .clk_out    (clk_out),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .clk_reg    (clk_reg),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_aon    (clk_aon),
    .por_n      (por_n),
    .stby_req   (stby_req),
    .stby_ack   (stby_ack),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // clocks at their nominal periods, with unrelated phases
  always #6.25 clk_mod = ~clk_mod;
  initial begin
    #3.1;
    forever #10 clk_out = ~clk_out;
  end
  initial begin
    #7.7;
    forever #25 clk_reg = ~clk_reg;
  end
  initial begin
    #11.3;
    forever #50 clk_aon = ~clk_aon;
  end

  // modulator stand-in: a slow ramp of phase, so that the datapath moves
  always @(posedge clk_mod) begin
    mod_phase <= mod_phase + 32'h21212121;
    mod_code <= mod_code + 16'h1111;
  end

  task automatic check_known(input string phase);
    checks = checks + 1;
    if ((^{stby_ack, reg_ack, out_valid, mod_dither}) === 1'bx) begin
      errors = errors + 1;
      $display("FAIL %s at %0t: stby_ack %b reg_ack %b out_valid %b mod_dither %b", phase, $time, stby_ack, reg_ack,
               out_valid, mod_dither);
    end
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    if (!write && (^reg_rdata) === 1'bx) begin
      errors = errors + 1;
      $display("FAIL read of %h returned %h at %0t", address, reg_rdata, $time);
    end
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // sample the control outputs on every clock once the reset has acted
  logic watching = 1'b0;
  always @(negedge clk_mod) if (watching) check_known("clk_mod");
  always @(negedge clk_out) if (watching) check_known("clk_out");
  always @(negedge clk_reg) if (watching) check_known("clk_reg");

  initial begin
    // por_n low from time zero, then released
    #400;
    por_n = 1'b1;
    watching = 1'b1;
    #2000;

    // registers of the clk_reg domain
    register_access(1'b0, 8'h00, 32'h0);
    register_access(1'b0, 8'h03, 32'h0);
    register_access(1'b1, 8'h04, 32'h0000_0888);

    // restart the datapath and let the first samples through
    stby_req = 1'b0;
    #3000;

    // a bridge access and a standby entry
    register_access(1'b0, 8'h07, 32'h0);
    stby_req = 1'b1;
    #1000;
    stby_req = 1'b0;
    #3000;

    if (checks < 1000) begin
      errors = errors + 1;
      $display("FAIL only %0d samples taken", checks);
    end
    if (errors == 0) $display("XSTATE PASS: %0d samples of the control outputs, none unknown", checks);
    else $display("XSTATE FAIL: %0d of %0d samples unknown", errors, checks);
    $finish;
  end

  initial begin
    #100000;
    $display("XSTATE FAIL: watchdog");
    $finish;
  end

endmodule

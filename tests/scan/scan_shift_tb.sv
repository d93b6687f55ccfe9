`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 64;
  localparam real PERIOD = 40.0;

  logic        clk_mod = 1'b0;
  logic [15:0] mod_code = '0;
  logic [31:0] mod_phase = '0;
  wire  [3:0]  mod_dither;
  logic        clk_out = 1'b0;
  wire  [15:0] out_data;
  wire         out_valid;
  logic        clk_reg = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        clk_aon = 1'b0;
  logic        por_n = 1'b1;
  logic        stby_req = 1'b0;
  wire         stby_ack;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // test clock on the clk_mod pin
  always #(PERIOD / 2) clk_mod = !clk_mod;

  int    lengths [CHAINS];
  bit    pattern [CHAINS][2 * MAX_LENGTH + EXTRA_BITS];
  int    mismatches [CHAINS];
  int    unknowns [CHAINS];
  int    pattern_bits;
  int    cycles;
  int    failures;

  // chain lengths
  task automatic read_chains();
    string path;
    int    file;
    string line;
    int    index;
    int    flops;
    int    latches;
    int    found;

    for (int i = 0; i < CHAINS; i++) begin
      lengths[i] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  cannot read %0s", path);
      $fatal(1);
    end
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %d %d", index, flops, latches) == 3) begin
        if (index < 0 || index >= CHAINS || flops < 1 || flops > MAX_LENGTH || lengths[index] >= 0) begin
          $display("FAIL  bad chain line in %0s: %0s", path, line);
          $fatal(1);
        end
        lengths[index] = flops;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("FAIL  %0s lists %0d chains, %0d expected", path, found, CHAINS);
      $fatal(1);
    end
  endtask

  // one PRBS31 sequence per chain, each from its own seed
  task automatic make_patterns();
    logic [30:0] state;

    for (int i = 0; i < CHAINS; i++) begin
      state = 31'h1234567 * (i + 1) + 31'h55;
      for (int k = 0; k < pattern_bits; k++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[i][k] = state[0];
      end
    end
  endtask

  initial begin
    int longest;

    read_chains();
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = lengths[i] > longest ? lengths[i] : longest;
      mismatches[i] = 0;
      unknowns[i] = 0;
    end
    pattern_bits = longest + EXTRA_BITS;
    cycles = longest + pattern_bits;
    make_patterns();
    $display("shifting %0d bits through chains of up to %0d flops, %0d cycles of %0.1f ns", pattern_bits, longest,
             cycles, PERIOD);

    // Inputs change and outputs are read at the falling edge, so bit k shifted in reaches scan_out exactly
    // length cycles later.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_mod);
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= lengths[i] && k - lengths[i] < pattern_bits) begin
          if ($isunknown(scan_out[i])) begin
            if (unknowns[i] < 3) begin
              $display("  chain %0d: scan_out is %b at cycle %0d, bit %0d", i, scan_out[i], k, k - lengths[i]);
            end
            unknowns[i]++;
          end else if (scan_out[i] !== pattern[i][k - lengths[i]]) begin
            if (mismatches[i] < 3) begin
              $display("  chain %0d: scan_out is %b at cycle %0d, bit %0d was %b", i, scan_out[i], k,
                       k - lengths[i], pattern[i][k - lengths[i]]);
            end
            mismatches[i]++;
          end
        end
        scan_in[i] = k < pattern_bits ? pattern[i][k] : 1'b0;
      end
    end

    // results
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && unknowns[i] == 0) begin
        $display("pass  chain %0d: %0d flops, %0d bits returned after exactly %0d cycles", i, lengths[i],
                 pattern_bits, lengths[i]);
      end else begin
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown", i, lengths[i], mismatches[i],
                 pattern_bits, unknowns[i]);
        failures++;
      end
    end
    if (failures != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan shift: pass, %0d chains", CHAINS);
    $finish;
  end

endmodule

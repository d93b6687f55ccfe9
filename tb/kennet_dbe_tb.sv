module kennet_dbe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dbe_bench_pkg::*;

  dbe_bench_pins pins ();

  kennet_dbe dut (
    .clk_mod    (pins.clk_mod),
    .mod_code   (pins.mod_code),
    .mod_phase  (pins.mod_phase),
    .mod_dither (pins.mod_dither),
    .clk_out    (pins.clk_out),
    .out_data   (pins.out_data),
    .out_valid  (pins.out_valid),
    .clk_reg    (pins.clk_reg),
    .reg_req    (pins.reg_req),
    .reg_we     (pins.reg_we),
    .reg_addr   (pins.reg_addr),
    .reg_wdata  (pins.reg_wdata),
    .reg_ack    (pins.reg_ack),
    .reg_rdata  (pins.reg_rdata),
    .clk_aon    (pins.clk_aon),
    .por_n      (pins.por_n),
    .stby_req   (pins.stby_req),
    .stby_ack   (pins.stby_ack),
    .test_mode  (pins.test_mode),
    .scan_en    (pins.scan_en),
    .scan_in    (pins.scan_in),
    .scan_out   (pins.scan_out)
  );

  dbe_bench bench;

  initial begin
    bench = new(pins);
    bench.run();
  end

  // pins that the bench drives
  initial begin
    #0.001;
    forever begin
      pins.mod_code = bench.drive_mod_code;
      pins.mod_phase = bench.drive_mod_phase;
      pins.reg_req = bench.drive_reg_req;
      pins.reg_we = bench.drive_reg_we;
      pins.reg_addr = bench.drive_reg_addr;
      pins.reg_wdata = bench.drive_reg_wdata;
      pins.por_n = bench.drive_por_n;
      pins.stby_req = bench.drive_stby_req;
      @(bench.pins_changed);
    end
  end

  // clocks, on the bench's phases; clk_mod and clk_out stop and restart when the bench asks
  initial begin
    #0.001;
    #(bench.mod_offset - 0.001);
    forever begin
      if (!bench.mod_clock_running) begin
        bench.mod_stopped_at = $realtime;
        bench.mod_clock_idle = 1;
        while (!bench.mod_clock_running) #(GRID);
        bench.mod_clock_idle = 0;
        #(bench.restart_delay());
        bench.mod_started_at = $realtime;
      end
      pins.clk_mod = 1;
      #(bench.mod_period / 2);
      pins.clk_mod = 0;
      #(bench.mod_period / 2);
    end
  end

  initial begin
    #0.001;
    #(bench.out_offset - 0.001);
    forever begin
      if (!bench.out_clock_running) begin
        bench.out_clock_idle = 1;
        while (!bench.out_clock_running) #(GRID);
        bench.out_clock_idle = 0;
      end
      pins.clk_out = 1;
      #(OUT_PERIOD / 2);
      pins.clk_out = 0;
      #(OUT_PERIOD / 2);
    end
  end

  initial begin
    #0.001;
    #(bench.reg_offset - 0.001);
    forever begin
      pins.clk_reg = 1;
      #(REG_PERIOD / 2);
      pins.clk_reg = 0;
      #(REG_PERIOD / 2);
    end
  end

  initial begin
    #0.001;
    #(bench.aon_offset - 0.001);
    forever begin
      pins.clk_aon = 1;
      #(bench.aon_period / 2);
      pins.clk_aon = 0;
      #(bench.aon_period / 2);
    end
  end

endmodule

`timescale 1ns/1ps

module restart_tb;

  localparam real MOD_PERIOD = 12.5;
  localparam real OUT_PERIOD = 20.0;
  localparam real REG_PERIOD = 50.0;
  localparam real AON_PERIOD = 100.0;
  localparam real NEVER = 1.0e15;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_LMS_STEP = 8'h04;
  localparam logic [7:0] ADDRESS_DL_DELAY = 8'h05;
  localparam logic [7:0] ADDRESS_MOD_LATENCY = 8'h06;
  localparam logic [7:0] ADDRESS_GAIN = 8'h07;
  localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h08;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h09;
  localparam logic [7:0] ADDRESS_STANDBY_COUNT = 8'h0A;

  localparam logic [3:0] RESET_DITHER = 4'hD;
  localparam logic [14:0] LFSR_SEED = 15'h4A3D;

  // LMS settings: table step 15, gain shift 1, gain block 2^4 groups
  localparam logic [31:0] LMS_STEP = 32'h0000_041F;
  localparam int DL_DELAY = 2;
  localparam int MOD_LATENCY = 1;

  // CTRL is written in the standby of these events, so adaptation runs in the traffic of events 42 to 161
  localparam int ADAPT_ON_EVENT = 41;
  localparam int ADAPT_OFF_EVENT = 161;

  logic        clk_mod = 1'b0;
  logic        clk_out = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_aon = 1'b0;
  logic        por_n = 1'b1;
  logic        stby_req = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic [15:0] mod_code = 16'h8888;
  logic [31:0] mod_phase = 32'h0;

  wire [3:0]  mod_dither;
  wire [15:0] out_data;
  wire        out_valid;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        stby_ack;
  wire [7:0]  scan_out;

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

  // settings
  integer seed;
  integer events;
  integer bound;
  integer flip_event;
  integer early_percent;
  integer before_ack;
  integer report;
  reg [1023:0] report_path;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("events=%d", events)) events = 200;
    if (!$value$plusargs("bound=%d", bound)) bound = 96;
    if (!$value$plusargs("flip=%d", flip_event)) flip_event = -1;
    if (!$value$plusargs("early=%d", early_percent)) early_percent = 25;
    if (!$value$plusargs("before_ack=%d", before_ack)) before_ack = 0;
    if (!$value$plusargs("report=%s", report_path)) report_path = "restart_report.txt";
  end

  // random numbers, the same in every simulator for one seed
  reg [63:0] random_state;

  function automatic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    random_word = random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic integer random_range(input integer low, input integer high);
    reg [31:0] word;
    word = random_word();
    random_range = low + (word % (high - low + 1));
  endfunction

  function automatic real random_real();
    reg [31:0] word;
    word = random_word();
    random_real = word / 4294967296.0;
  endfunction

  // a delay within one clk_mod cycle, never on an edge
  function automatic real sub_cycle();
    sub_cycle = random_range(1, 12499) / 1000.0;
  endfunction

  // failures
  integer failures = 0;
  integer event_failures = 0;
  integer current_event = 0;
  string first_failure = "";

  task automatic fail(input string reason);
    begin
      failures = failures + 1;
      event_failures = event_failures + 1;
      if (failures <= 40) $display("FAIL at %0.3f ns, event %0d: %0s", $realtime, current_event, reason);
      if (failures == 1) first_failure = $sformatf("at %0.3f ns, event %0d: %0s", $realtime, current_event, reason);
    end
  endtask

  // clocks
  // The asynchronous clocks take a one-off stretch of their low phase when an event asks for a new phase. clk_mod
  // stops low at the end of a cycle and resumes after mod_resume_delay.
  real out_stretch = 0.0;
  real reg_stretch = 0.0;
  real aon_stretch = 0.0;
  bit  mod_running = 1;
  bit  mod_stopped = 0;
  real mod_resume_delay = 0.0;
  realtime mod_stopped_at = 0;
  realtime mod_resumed_at = 0;

  initial begin
    #(2.0);
    forever begin
      if (!mod_running) begin
        mod_stopped = 1;
        mod_stopped_at = $realtime;
        wait (mod_running);
        #(mod_resume_delay);
        mod_stopped = 0;
        mod_resumed_at = $realtime;
      end
      clk_mod = 1'b1;
      #(MOD_PERIOD / 2);
      clk_mod = 1'b0;
      #(MOD_PERIOD / 2);
    end
  end

  initial begin
    #(3.0 + (seed % 17) * 0.613);
    forever begin
      if (out_stretch > 0.0) begin
        #(out_stretch);
        out_stretch = 0.0;
      end
      clk_out = 1'b1;
      #(OUT_PERIOD / 2);
      clk_out = 1'b0;
      #(OUT_PERIOD / 2);
    end
  end

  initial begin
    #(7.0 + (seed % 29) * 1.377);
    forever begin
      if (reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
      clk_reg = 1'b1;
      #(REG_PERIOD / 2);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  initial begin
    #(11.0 + (seed % 31) * 2.719);
    forever begin
      if (aon_stretch > 0.0) begin
        #(aon_stretch);
        aon_stretch = 0.0;
      end
      clk_aon = 1'b1;
      #(AON_PERIOD / 2);
      clk_aon = 1'b0;
      #(AON_PERIOD / 2);
    end
  end

  integer  mod_edges = 0;
  realtime mod_rise = 0;
  realtime out_rise = 0;
  realtime reg_rise = 0;
  realtime aon_rise = 0;

  always @(posedge clk_mod) begin
    mod_edges = mod_edges + 1;
    mod_rise = $realtime;
  end
  always @(posedge clk_out) out_rise = $realtime;
  always @(posedge clk_reg) reg_rise = $realtime;
  always @(posedge clk_aon) aon_rise = $realtime;

  // no output unknown
  bit     x_watch = 0;
  integer x_samples = 0;
  integer x_faults = 0;

  task automatic check_known(input string clock_name);
    begin
      x_samples = x_samples + 1;
      if ((^{mod_dither, out_data, out_valid, reg_ack, reg_rdata, stby_ack, scan_out}) === 1'bx) begin
        x_faults = x_faults + 1;
        if (x_faults <= 10)
          fail($sformatf("unknown output at a %0s edge: mod_dither %b out_valid %b out_data %b reg_ack %b reg_rdata %h stby_ack %b scan_out %b",
                         clock_name, mod_dither, out_valid, out_data, reg_ack, reg_rdata, stby_ack, scan_out));
      end
    end
  endtask

  always @(posedge clk_mod or negedge clk_mod) if (x_watch) check_known("clk_mod");
  always @(posedge clk_out or negedge clk_out) if (x_watch) check_known("clk_out");
  always @(posedge clk_reg or negedge clk_reg) if (x_watch) check_known("clk_reg");
  always @(posedge clk_aon or negedge clk_aon) if (x_watch) check_known("clk_aon");

  // modulator stand-in
  // A second-order error-feedback first stage, whose residue sets the VCO phase step, so that the tables and the
  // gain cancel it and the LMS engine has a real error to work on.
  real        signal_angle = 0.0;
  real        error_1 = 0.0;
  real        error_2 = 0.0;
  reg  [7:0]  vco_phase = 8'd0;
  reg  [3:0]  dither_history [0:15];
  localparam int PROFILE_CENTRE = 128;
  localparam int PROFILE_SPAN = 12;
  localparam int DITHER_STEP = 3;

  task automatic next_sample(input bit dither, output logic [3:0] code, output logic [7:0] phase);
    real    level_in;
    real    shaped;
    real    error;
    integer level;
    integer step;
    begin
      level_in = 5.0 * $sin(signal_angle) + 0.4 * (random_real() - 0.5);
      signal_angle = signal_angle + 0.0137;
      if (signal_angle > 6.283185307179586) signal_angle = signal_angle - 6.283185307179586;
      shaped = level_in - 2.0 * error_1 + error_2;
      level = $rtoi($floor(shaped + 0.5));
      if (level > 7) level = 7;
      if (level < -7) level = -7;
      error = level - shaped;
      error_2 = error_1;
      error_1 = error;
      code = level + 8;
      step = PROFILE_CENTRE + $rtoi($floor(-error * 2.0 * PROFILE_SPAN + 0.5));
      step = step + (dither ? DITHER_STEP : -DITHER_STEP);
      vco_phase = vco_phase + step;
      phase = vco_phase;
    end
  endtask

  integer history_index;

  initial for (history_index = 0; history_index < 16; history_index = history_index + 1)
    dither_history[history_index] = RESET_DITHER;

  // The samples driven after an edge are captured at the next one, so the dither seen now is applied to them
  // after MOD_LATENCY more edges.
  always @(posedge clk_mod) begin : modulator
    logic [3:0]  applied;
    logic [3:0]  code;
    logic [7:0]  phase;
    logic [15:0] codes;
    logic [31:0] phases;
    integer      lane;
    integer      i;
    #1;
    for (i = 15; i > 0; i = i - 1) dither_history[i] = dither_history[i - 1];
    dither_history[0] = mod_dither;
    applied = dither_history[MOD_LATENCY];
    for (lane = 0; lane < 4; lane = lane + 1) begin
      next_sample(applied[lane], code, phase);
      codes[4 * lane +: 4] = code;
      phases[8 * lane +: 8] = phase;
    end
    mod_code = codes;
    mod_phase = phases;
  end

  // table and gain state, read from the SRAM models and the gain register
  reg [31:0] table_stop [0:1023];
  reg [31:0] table_previous [0:1023];
  reg [31:0] delay_stop [0:511];
  reg [15:0] gain_stop;
  reg [15:0] gain_previous;

  function automatic [31:0] table_word(input integer lane, input integer entry);
    case (lane)
      0: table_word = dut.u_linearize.u_table0.u_macro.mem[entry];
      1: table_word = dut.u_linearize.u_table1.u_macro.mem[entry];
      2: table_word = dut.u_linearize.u_table2.u_macro.mem[entry];
      default: table_word = dut.u_linearize.u_table3.u_macro.mem[entry];
    endcase
  endfunction

  function automatic [31:0] delay_word(input integer line, input integer entry);
    if (line == 0) delay_word = dut.u_lms.u_delay0.u_macro.mem[entry];
    else delay_word = dut.u_lms.u_delay1.u_macro.mem[entry];
  endfunction

  task automatic load_table(input integer lane, input integer entry, input [31:0] word);
    case (lane)
      0: dut.u_linearize.u_table0.u_macro.mem[entry] = word;
      1: dut.u_linearize.u_table1.u_macro.mem[entry] = word;
      2: dut.u_linearize.u_table2.u_macro.mem[entry] = word;
      default: dut.u_linearize.u_table3.u_macro.mem[entry] = word;
    endcase
  endtask

  function automatic [31:0] initial_word(input integer lane, input integer entry);
    integer offset;
    integer level;
    reg [15:0] fraction;
    offset = entry - PROFILE_CENTRE;
    level = $rtoi($floor(-offset * 1024.0 / PROFILE_SPAN + 0.5)) + (lane * 2 - 3) * 23 + (offset * offset) / 8;
    fraction = entry * 40503 + lane * 9973 + seed;
    initial_word = {level[15:0], fraction};
  endfunction

  task automatic take_snapshot();
    integer i;
    begin
      for (i = 0; i < 1024; i = i + 1) begin
        table_previous[i] = table_stop[i];
        table_stop[i] = table_word(i / 256, i % 256);
      end
      for (i = 0; i < 512; i = i + 1) delay_stop[i] = delay_word(i / 256, i % 256);
      gain_previous = gain_stop;
      gain_stop = dut.u_lms.gain;
    end
  endtask

  integer compare_count = 0;

  task automatic compare_state(input string where, input bit with_delay_lines);
    integer i;
    integer differing;
    reg [31:0] now;
    begin
      compare_count = compare_count + 1;
      differing = 0;
      for (i = 0; i < 1024; i = i + 1) begin
        now = table_word(i / 256, i % 256);
        if (now !== table_stop[i]) begin
          differing = differing + 1;
          if (differing <= 3)
            fail($sformatf("%0s: table %0d entry %0d is %h, %h at the stop", where, i / 256, i % 256, now, table_stop[i]));
        end
      end
      if (differing > 3) fail($sformatf("%0s: %0d table words differ from the stop", where, differing));
      if (dut.u_lms.gain !== gain_stop)
        fail($sformatf("%0s: gain %h, %h at the stop", where, dut.u_lms.gain, gain_stop));
      differing = 0;
      if (with_delay_lines)
        for (i = 0; i < 512; i = i + 1) begin
          now = delay_word(i / 256, i % 256);
          if (now !== delay_stop[i]) begin
            differing = differing + 1;
            if (differing <= 3) fail($sformatf("%0s: delay line %0d entry %0d changed", where, i / 256, i % 256));
          end
        end
    end
  endtask

  function automatic integer changed_since_previous();
    integer i;
    changed_since_previous = 0;
    for (i = 0; i < 1024; i = i + 1) if (table_stop[i] !== table_previous[i]) changed_since_previous = changed_since_previous + 1;
  endfunction

  // restart edge, datapath release and the quiet point
  // Nothing may change the tables or the gain before the first update after a restart, which is issued at
  // edge 12 of error group G0 = DL_DELAY + MOD_LATENCY + 3, so the quiet point is the edge before it.
  localparam int QUIET_STAMP = DL_DELAY + MOD_LATENCY + 3 + 10;

  bit      restart_pending = 0;
  bit      awaiting_group0 = 0;
  bit      awaiting_quiet = 0;
  bit      dither_tracking = 0;
  realtime restart_edge_time = NEVER;
  integer  restart_edge_index = 0;
  integer  group0_index = 0;
  realtime group0_time = NEVER;
  reg [14:0] dither_lfsr;

  function automatic [14:0] lfsr_advance(input [14:0] state);
    integer i;
    for (i = 0; i < 4; i = i + 1) state = {state[13:0], state[14] ^ state[13]};
    lfsr_advance = state;
  endfunction

  always @(posedge clk_mod) begin
    if (restart_pending && stby_req === 1'b0) begin
      restart_pending = 0;
      restart_edge_time = $realtime;
      restart_edge_index = mod_edges;
      compare_state("restart edge", 1);
      awaiting_group0 = 1;
    end
  end

  // the first change of mod_dither after the datapath reset marks the capture edge of group 0
  always @(posedge clk_mod) begin
    #0.5;
    if (awaiting_group0) begin
      if (mod_dither !== RESET_DITHER) begin
        awaiting_group0 = 0;
        group0_index = mod_edges;
        group0_time = mod_rise;
        dither_lfsr = lfsr_advance(LFSR_SEED);
        if (mod_dither !== dither_lfsr[3:0]) fail($sformatf("mod_dither %h at group 0, %h expected", mod_dither, dither_lfsr[3:0]));
        dither_tracking = 1;
        awaiting_quiet = 1;
        compare_state("group 0 edge", 1);
      end else if (mod_edges - restart_edge_index > 40) begin
        awaiting_group0 = 0;
        fail("no change of mod_dither within 40 clk_mod cycles of the restart edge");
      end
    end else if (dither_tracking) begin
      if (stby_req === 1'b1) dither_tracking = 0;
      else begin
        dither_lfsr = lfsr_advance(dither_lfsr);
        if (mod_dither !== dither_lfsr[3:0]) begin
          fail($sformatf("mod_dither %h at group %0d, %h expected", mod_dither, mod_edges - group0_index, dither_lfsr[3:0]));
          dither_tracking = 0;
        end
      end
    end
  end

  always @(negedge clk_mod) begin
    #0.5;
    if (awaiting_quiet && mod_edges - group0_index == QUIET_STAMP) begin
      awaiting_quiet = 0;
      compare_state("quiet point after the release", 0);
    end
  end

  // output samples
  // Samples written before the gate closed leave the FIFO within a few clk_out cycles. From 30 clk_mod cycles after
  // stby_ack up to 40 cycles after the restart edge, which is before the earliest possible new sample, none may come.
  realtime quiet_from = NEVER;
  realtime quiet_to = NEVER;
  bit      awaiting_output = 0;
  realtime first_output_time = NEVER;
  integer  samples = 0;

  always @(posedge clk_out) begin
    #0.5;
    if (out_valid === 1'b1) begin
      samples = samples + 1;
      if (out_rise >= quiet_from && out_rise < quiet_to)
        fail($sformatf("out_valid at %0.3f ns, between the stop and the first output of the restart", out_rise));
      if (awaiting_output && out_rise >= restart_edge_time + 40 * MOD_PERIOD) begin
        awaiting_output = 0;
        first_output_time = out_rise;
      end
    end
  end

  // register port host
  real reg_input_delay = 5.0;

  task automatic reg_access(input bit write, input [7:0] address, input [31:0] data, output [31:0] rdata);
    integer cycles;
    begin
      @(posedge clk_reg);
      #(reg_input_delay);
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      cycles = 0;
      rdata = 32'h0;
      while (reg_ack !== 1'b1 && cycles < 64) begin
        @(posedge clk_reg);
        #1;
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %h", address));
      rdata = reg_rdata;
      #(reg_input_delay - 1.0);
      reg_req = 1'b0;
      cycles = 0;
      while (reg_ack !== 1'b0 && cycles < 64) begin
        @(posedge clk_reg);
        #1;
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high for address %h", address));
    end
  endtask

  task automatic reg_write(input [7:0] address, input [31:0] data);
    reg [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input [7:0] address, output [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  // STATUS.refused, cleared after it is read
  task automatic read_refused(output bit refused);
    reg [31:0] status;
    begin
      reg_read(ADDRESS_STATUS, status);
      refused = status[0];
      if (refused) reg_write(ADDRESS_STATUS, 32'h1);
    end
  endtask

  // read back a sample through the register port: two entries of each table and the gain
  integer readbacks = 0;

  task automatic read_back();
    integer lane;
    integer entry;
    integer k;
    reg [31:0] value;
    reg [31:0] expected;
    bit refused;
    begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        entry = random_range(0, 255);
        reg_write(ADDRESS_TABLE_ADDR, {22'd0, lane[1:0], entry[7:0]});
        for (k = 0; k < 2; k = k + 1) begin
          reg_read(ADDRESS_TABLE_DATA, value);
          expected = table_stop[lane * 256 + (entry + k) % 256];
          readbacks = readbacks + 1;
          if (value !== expected)
            fail($sformatf("register read of table %0d entry %0d: %h, %h at the stop", lane, (entry + k) % 256, value, expected));
        end
      end
      reg_read(ADDRESS_GAIN, value);
      readbacks = readbacks + 1;
      if (value !== {{16{gain_stop[15]}}, gain_stop}) fail($sformatf("register read of GAIN: %h, %h at the stop", value, gain_stop));
      read_refused(refused);
      if (refused) fail("a read-back in traffic was refused");
    end
  endtask

  // accesses to clk_mod state in standby, which must be refused and have no effect
  integer refusals = 0;

  task automatic refused_accesses();
    integer lane;
    integer entry;
    reg [31:0] value;
    reg [31:0] address;
    bit refused;
    begin
      lane = random_range(0, 3);
      entry = random_range(0, 255);
      reg_write(ADDRESS_TABLE_ADDR, {22'd0, lane[1:0], entry[7:0]});
      reg_write(ADDRESS_TABLE_DATA, random_word());
      read_refused(refused);
      if (!refused) fail($sformatf("a table %0d write in standby was not refused", lane));
      reg_read(ADDRESS_TABLE_ADDR, address);
      if (address[9:0] !== {lane[1:0], entry[7:0]}) fail($sformatf("TABLE_ADDR %h after a refused write", address));
      reg_write(ADDRESS_GAIN, random_word());
      read_refused(refused);
      if (!refused) fail("a GAIN write in standby was not refused");
      reg_read(ADDRESS_GAIN, value);
      if (value !== 32'h0) fail($sformatf("a GAIN read in standby returned %h", value));
      read_refused(refused);
      if (!refused) fail("a GAIN read in standby was not refused");
      refusals = refusals + 1;
    end
  endtask

  task automatic expect_status(input integer bit_index, input bit value, input string what);
    reg [31:0] status;
    begin
      reg_read(ADDRESS_STATUS, status);
      if (status[bit_index] !== value) fail($sformatf("STATUS %h: %0s not %0d", status, what, value));
    end
  endtask

  // standby and restart
  realtime request_time;
  real     out_phase;
  real     reg_phase;
  real     aon_phase;
  real     request_phase;
  realtime ack_time;
  real     ack_cycles;
  real     ack_cycles_max = 0;
  bit      request_open = 0;
  bit      ack_lost = 0;
  bit      ack_late_seen = 0;
  integer  ack_rises = 0;
  integer  ack_drops = 0;
  integer  ack_held_at_request = 0;

  // clk_mod cycles since a time, leaving out a clock stop in between
  function automatic real running_cycles(input realtime since);
    realtime stopped;
    begin
      stopped = 0;
      if (mod_stopped_at > since) stopped = (mod_stopped ? $realtime : mod_resumed_at) - mod_stopped_at;
      running_cycles = ($realtime - since - stopped) / MOD_PERIOD;
    end
  endfunction

  task automatic request_standby(input bit at_once);
    integer cycles;
    begin
      if (!at_once) begin
        @(posedge clk_mod);
        #(sub_cycle());
      end
      if (stby_ack === 1'b1) ack_held_at_request = ack_held_at_request + 1;
      stby_req = 1'b1;
      request_time = $realtime;
      request_open = 1;
      ack_lost = 0;
      ack_late_seen = 0;
      out_phase = request_time - out_rise;
      reg_phase = request_time - reg_rise;
      aon_phase = request_time - aon_rise;
      request_phase = request_time - mod_rise;
      cycles = 0;
      while (stby_ack !== 1'b1 && cycles < 40 * 100) begin
        #0.1;
        cycles = cycles + 1;
      end
      if (stby_ack !== 1'b1) fail("no stby_ack within 40 clk_mod cycles of stby_req");
      ack_time = $realtime;
      ack_cycles = (ack_time - request_time) / MOD_PERIOD;
      if (ack_cycles > ack_cycles_max) ack_cycles_max = ack_cycles;
      if (ack_cycles > 16.0) fail($sformatf("stby_ack %0.2f clk_mod cycles after stby_req", ack_cycles));
      quiet_from = ack_time + 30 * MOD_PERIOD;
      quiet_to = NEVER;
    end
  endtask

  // acknowledge held until the release
  // An early request can find stby_ack still high from the previous standby. The modulator may take that as the
  // acknowledge and stop clk_mod, so from then on stby_ack must stay high until stby_req falls. A later rise in the
  // same request is taken as the acknowledge for the bound and the quiet window.
  logic ack_previous = 1'bx;

  always @(stby_ack) begin
    if (stby_ack === 1'b1 && ack_previous === 1'b0) begin
      ack_rises = ack_rises + 1;
      if (request_open && stby_req === 1'b1 && ack_lost) begin
        ack_lost = 0;
        ack_time = $realtime;
        ack_cycles = running_cycles(request_time);
        if (ack_cycles > ack_cycles_max) ack_cycles_max = ack_cycles;
        if (ack_cycles > 16.0) fail($sformatf("stby_ack back %0.2f clk_mod cycles after stby_req", ack_cycles));
        quiet_from = ack_time + 30 * MOD_PERIOD;
      end
    end
    if (stby_ack !== 1'b1 && ack_previous === 1'b1 && stby_req === 1'b1 && request_open) begin
      ack_drops = ack_drops + 1;
      ack_lost = 1;
      fail($sformatf("stby_ack fell %0.2f clk_mod cycles after stby_req rose, with stby_req still high",
                     running_cycles(request_time)));
    end
    ack_previous = stby_ack;
  end

  always @(posedge clk_mod) begin
    #0.1;
    if (ack_lost && !ack_late_seen && stby_req === 1'b1 && stby_ack !== 1'b1 && running_cycles(request_time) > 16.0) begin
      ack_late_seen = 1;
      fail("stby_ack not back within 16 clk_mod cycles of stby_req");
    end
  end

  real release_offset;
  bit  release_watch = 0;

  task automatic release_standby();
    begin
      @(posedge clk_mod);
      release_offset = sub_cycle();
      #(release_offset);
      restart_edge_time = NEVER;
      restart_pending = 1;
      awaiting_output = 1;
      first_output_time = NEVER;
      request_open = 0;
      stby_req = 1'b0;
      @(posedge clk_mod);
      #0.1;
      quiet_to = restart_edge_time + 40 * MOD_PERIOD;
      release_watch = 1;
    end
  endtask

  // stby_ack must fall within 40 clk_mod cycles of the restart edge unless stby_req rises again first
  always @(posedge clk_mod) begin
    #0.1;
    if (release_watch) begin
      if (stby_req !== 1'b0 || stby_ack === 1'b0) release_watch = 0;
      else if (mod_edges - restart_edge_index >= 40) begin
        release_watch = 0;
        fail("stby_ack still high 40 clk_mod cycles after the restart edge");
      end
    end
  end

  // waits for the first output of the restart and returns its latency in clk_mod cycles, counted from the
  // restart edge to the clk_out edge that raises out_valid
  task automatic first_output(output real elapsed, output integer cycles);
    begin
      while (awaiting_output && $realtime < restart_edge_time + 300 * MOD_PERIOD) @(posedge clk_mod);
      if (awaiting_output) begin
        awaiting_output = 0;
        elapsed = -1.0;
        cycles = 9999;
        fail("no out_valid within 300 clk_mod cycles of the restart edge");
      end else begin
        elapsed = (first_output_time - restart_edge_time) / MOD_PERIOD;
        cycles = $rtoi($ceil(elapsed));
        if (cycles > bound) fail($sformatf("first out_valid %0d clk_mod cycles after the restart edge, bound %0d", cycles, bound));
      end
      if (awaiting_group0 || awaiting_quiet) fail("the restart did not reach its quiet point");
    end
  endtask

  // early request
  // Called right after release_standby, one edge after the edge before the fall. The request rises the given number
  // of edges after that edge plus the phase. A restart whose first output has not come by then is cut short and has
  // no latency (-1).
  integer cut_short = 0;

  task automatic await_early_request(input integer edges, input real phase, output real elapsed, output integer cycles);
    begin
      repeat (edges - 1) @(posedge clk_mod);
      #(phase);

      // The handshake is four-phase, so the modulator raises stby_req only once it has seen stby_ack low. With
      // +before_ack=1 the request may rise while the previous stby_ack is still high, outside the interface.
      if (!before_ack && stby_ack === 1'b1) begin
        @(negedge stby_ack);
        #(sub_cycle());
      end
      if (awaiting_output) begin
        awaiting_output = 0;
        awaiting_group0 = 0;
        elapsed = -1.0;
        cycles = -1;
        cut_short = cut_short + 1;
      end else begin
        elapsed = (first_output_time - restart_edge_time) / MOD_PERIOD;
        cycles = $rtoi($ceil(elapsed));
        if (cycles > bound) fail($sformatf("first out_valid %0d clk_mod cycles after the restart edge, bound %0d", cycles, bound));
        if (awaiting_group0 || awaiting_quiet) fail("the restart did not reach its quiet point");
      end
    end
  endtask

  // one table bit flipped in the SRAM model, for the bad-input run
  task automatic flip_table_bit();
    integer lane;
    integer entry;
    integer bit_index;
    reg [31:0] word;
    begin
      lane = random_range(0, 3);
      entry = random_range(0, 255);
      bit_index = random_range(0, 31);
      word = table_word(lane, entry);
      word[bit_index] = ~word[bit_index];
      load_table(lane, entry, word);
      $display("note: table %0d entry %0d bit %0d flipped in standby", lane, entry, bit_index);
    end
  endtask

  // the run
  real    latency_min = 1.0e9;
  real    latency_max = 0.0;
  real    latency_sum = 0.0;
  integer latency_count = 0;
  integer cycles_max = 0;
  integer kind_count [0:2];
  integer stopped_long = 0;
  integer gain_values = 0;
  reg [15:0] gain_seen [0:255];

  task automatic note_gain(input [15:0] value);
    integer i;
    bit found;
    begin
      found = 0;
      for (i = 0; i < gain_values; i = i + 1) if (gain_seen[i] === value) found = 1;
      if (!found && gain_values < 256) begin
        gain_seen[gain_values] = value;
        gain_values = gain_values + 1;
      end
    end
  endtask

  integer  number;
  integer  kind;
  integer  traffic;
  integer  length;
  integer  latency_cycles;
  real     latency;
  realtime standby_from;
  real     standby_ns;
  real     stop_ns;
  bit      adapting;
  bit      readback_event;
  bit      access_event;
  bit      early_event;
  bit      early_next;
  integer  early_count = 0;
  integer  early_edges;
  real     early_phase;
  integer  expected_cycles;
  string   rise_text;
  string   latency_text;
  reg [31:0] value;
  string   kind_name;

  initial begin
    kind_count[0] = 0;
    kind_count[1] = 0;
    kind_count[2] = 0;
    #0.001;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
    repeat (4) value = random_word();
    report = $fopen(report_path, "w");
    if (report == 0) begin
      $display("RESTART FAIL: cannot open the report %0s", report_path);
      $finish;
    end

    // por_n. The tables are loaded straight into the SRAM models, in place of the host's 1,024 writes, to save
    // simulation time.
    #0.5;
    por_n = 1'b0;
    for (number = 0; number < 1024; number = number + 1) load_table(number / 256, number % 256, initial_word(number / 256, number % 256));
    #500;
    por_n = 1'b1;
    x_watch = 1;
    #2000;

    reg_read(ADDRESS_ID, value);
    if (value !== 32'h4B44_4245) fail($sformatf("ID %h", value));
    reg_write(ADDRESS_LMS_STEP, LMS_STEP);
    reg_write(ADDRESS_DL_DELAY, DL_DELAY);
    reg_write(ADDRESS_MOD_LATENCY, MOD_LATENCY);
    reg_write(ADDRESS_CTRL, 32'h0);
    take_snapshot();
    take_snapshot();

    // the first release after por_n
    release_standby();
    first_output(latency, latency_cycles);
    $fdisplay(report, "stop and restart simulation of kennet_dbe, seed %0d, %0d events, bound %0d clk_mod cycles", seed, events, bound);
    $fdisplay(report, "LMS_STEP %h, DL_DELAY %0d, MOD_LATENCY %0d, table and gain adaptation in the traffic of events %0d to %0d",
              LMS_STEP, DL_DELAY, MOD_LATENCY, ADAPT_ON_EVENT + 1, ADAPT_OFF_EVENT);
    $fdisplay(report, "first release after por_n: first out_valid %0d clk_mod cycles after the restart edge (%0.2f)", latency_cycles, latency);
    expected_cycles = (latency_cycles > 4 && latency_cycles <= 300) ? latency_cycles : bound;
    if (early_percent < 0 || early_percent > 100) fail($sformatf("+early=%0d is not a percentage", early_percent));
    $fdisplay(report, "early requests in about %0d%% of events, rising from 4 clk_mod cycles after the fall of stby_req up to %0d cycles after the restart edge",
              early_percent, expected_cycles);
    if (before_ack) $fdisplay(report, "early requests may rise while the previous stby_ack is still high (+before_ack=1, outside the interface)");
    else $fdisplay(report, "an early request that finds stby_ack still high waits for it to fall, as the four-phase handshake requires");
    read_back();
    $fdisplay(report, "");
    $fdisplay(report, "Traffic is the clk_mod cycles run after the first output and any read-back. An early request (rise) comes instead of");
    $fdisplay(report, "the traffic, the given number of clk_mod cycles after the previous restart edge. The phases are the times from the last");
    $fdisplay(report, "rising edge of clk_out, clk_reg and clk_aon to stby_req, and the offsets of stby_req's rise and fall from the clk_mod edge");
    $fdisplay(report, "before them. ack is in clk_mod cycles from stby_req (zero when stby_ack is still high), standby runs from stby_ack to the");
    $fdisplay(report, "restart edge, changed counts the table words that differ from the previous stop, and latency is from the restart edge");
    $fdisplay(report, "to the first out_valid, or cut where the next event's early request came first.");
    $fdisplay(report, "");
    $fdisplay(report, "event  traffic    rise  phase out/reg/aon/req/rel (ns)       ack    standby    kind     stopped(ns)  adapt  changed  gain   latency  elapsed  result");

    early_next = 0;
    for (number = 1; number <= events; number = number + 1) begin
      event_failures = 0;
      current_event = number;
      early_event = early_next;
      adapting = (number > ADAPT_ON_EVENT && number <= ADAPT_OFF_EVENT);
      readback_event = !adapting && (number % 4 == 0) && !early_event;

      // new phases of the asynchronous clocks against clk_mod
      out_stretch = random_range(1, 19999) / 1000.0;
      reg_stretch = random_range(1, 49999) / 1000.0;
      aon_stretch = random_range(1, 99999) / 1000.0;
      reg_input_delay = random_range(1000, 20000) / 1000.0;

      // traffic, or an early request at once
      traffic = 0;
      rise_text = "-";
      if (early_event) begin
        early_count = early_count + 1;
        rise_text = $sformatf("%0.2f", ($realtime - restart_edge_time) / MOD_PERIOD);
      end else begin
        if (readback_event) read_back();
        case (random_range(0, 2))
          0: traffic = random_range(0, 30);
          1: traffic = random_range(30, 400);
          default: traffic = random_range(400, 1500);
        endcase
        repeat (traffic) @(posedge clk_mod);
      end

      // stop
      request_standby(early_event);
      take_snapshot();
      note_gain(gain_stop);
      standby_from = $realtime;
      if (number == flip_event) flip_table_bit();

      // standby: short, long with clk_mod running, or with clk_mod stopped at the pin
      kind = random_range(0, 9);
      kind = (kind < 4) ? 0 : (kind < 7) ? 1 : 2;
      kind_count[kind] = kind_count[kind] + 1;
      access_event = (kind != 0) && random_range(0, 1);
      stop_ns = 0.0;
      case (kind)
        0: begin
          kind_name = "short";
          repeat (random_range(0, 12)) @(posedge clk_mod);
        end
        1: begin
          kind_name = "long";
          length = random_range(40, 2000);
          #(random_range(0, 400));
          if (access_event) refused_accesses();
          // STATUS.standby takes up to three clk_reg cycles to cross
          while ($realtime < ack_time + 4 * REG_PERIOD) #1;
          expect_status(2, 1'b1, "standby");
          while ($realtime < standby_from + length * MOD_PERIOD) @(posedge clk_mod);
        end
        default: begin
          kind_name = "stopped";
          repeat (random_range(0, 8)) @(posedge clk_mod);
          // clk_mod stops only while stby_ack is high, which is sampled clear of the edge that may change it
          #0.1;
          while (stby_ack !== 1'b1 && running_cycles(request_time) < 40.0) begin
            @(posedge clk_mod);
            #0.1;
          end
          mod_running = 0;
          wait (mod_stopped);
          // stops shorter than the clk_mod monitor's five clk_aon cycles are left without register accesses
          length = random_range(150, 30000);
          if (length >= 1000) begin
            #(random_range(0, 400));
            if (access_event) refused_accesses();
            // STATUS.standby takes up to three clk_reg cycles to cross
            while ($realtime < ack_time + 4 * REG_PERIOD) #1;
            expect_status(2, 1'b1, "standby");
          end
          while ($realtime < mod_stopped_at + length) #(10.0);
          if (length >= 2000) begin
            stopped_long = stopped_long + 1;
            expect_status(1, 1'b1, "mod_clock_stopped");
          end
          mod_resume_delay = random_range(1, 12499) / 1000.0;
          mod_running = 1;
          wait (!mod_stopped);
          stop_ns = mod_resumed_at - mod_stopped_at;
          repeat (random_range(1, 40)) @(posedge clk_mod);
        end
      endcase

      // adaptation starts or stops with this restart; CTRL is a clk_reg register, written in standby
      if (number == ADAPT_ON_EVENT) reg_write(ADDRESS_CTRL, 32'h3);
      if (number == ADAPT_OFF_EVENT) reg_write(ADDRESS_CTRL, 32'h0);

      // restart, and the draw for an early request of the next event
      // The draw takes no random number at +early=0, so that run repeats the draw of the runs without early requests.
      release_standby();
      standby_ns = restart_edge_time - ack_time;
      early_next = 0;
      if (early_percent > 0 && number < events) early_next = (random_range(0, 99) < early_percent);
      if (early_next) begin
        early_edges = random_range(4, expected_cycles);
        if (early_edges == 4) early_phase = random_range($rtoi($ceil(release_offset * 1000.0)), 12499) / 1000.0;
        else early_phase = sub_cycle();
        await_early_request(early_edges, early_phase, latency, latency_cycles);
      end else begin
        first_output(latency, latency_cycles);
      end
      if (latency >= 0.0) begin
        latency_count = latency_count + 1;
        latency_sum = latency_sum + latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency_cycles > cycles_max) cycles_max = latency_cycles;
      end

      if (latency_cycles == -1) latency_text = "    cut        -";
      else latency_text = $sformatf("%7d  %7.2f", latency_cycles, latency);
      $fdisplay(report, "%5d  %7d  %6s  %6.3f %6.3f %7.3f %6.3f %6.3f   %5.2f  %9.1f  %-7s  %11.1f  %5s  %7d  %5d  %0s  %0s",
                number, traffic, rise_text, out_phase, reg_phase, aon_phase, request_phase,
                release_offset, ack_cycles, standby_ns, kind_name, stop_ns,
                adapting ? "on" : "off", changed_since_previous(), $signed(gain_stop), latency_text,
                (event_failures == 0) ? "pass" : "FAIL");
    end

    // end of run: a last read-back and the standby count
    current_event = events + 1;
    request_standby(0);
    take_snapshot();
    // a run that ends inside the adaptation window stops it here, so that the read-back finds the gain of the stop
    if (events >= ADAPT_ON_EVENT && events < ADAPT_OFF_EVENT) reg_write(ADDRESS_CTRL, 32'h0);
    release_standby();
    first_output(latency, latency_cycles);
    read_back();
    reg_read(ADDRESS_STANDBY_COUNT, value);
    if (value[15:0] !== ack_rises[15:0]) fail($sformatf("STANDBY_COUNT %0d, %0d rises of stby_ack seen", value[15:0], ack_rises));

    $fdisplay(report, "");
    $fdisplay(report, "standby kinds: %0d short, %0d long with clk_mod running, %0d with clk_mod stopped (%0d of them long enough to be flagged)",
              kind_count[0], kind_count[1], kind_count[2], stopped_long);
    $fdisplay(report, "table and gain comparisons against the stop %0d, register read-backs %0d, refused-access checks in standby %0d",
              compare_count, readbacks, refusals);
    $fdisplay(report, "distinct gains at the stops %0d, output samples %0d, output samples checked for unknowns %0d (%0d unknown)",
              gain_values, samples, x_samples, x_faults);
    $fdisplay(report, "standby acknowledge: largest %0.2f clk_mod cycles from stby_req, %0d rises of stby_ack, %0d falls with stby_req high",
              ack_cycles_max, ack_rises, ack_drops);
    $fdisplay(report, "early requests: %0d of %0d events, %0d of them with stby_ack still high at the rise",
              early_count, events, ack_held_at_request);
    $fdisplay(report, "restarts cut short by an early request before their first output: %0d", cut_short);
    if (latency_count > 0)
      $fdisplay(report, "restart latency over %0d restarts: min %0.2f, mean %0.2f, max %0.2f clk_mod cycles (largest whole count %0d, bound %0d)",
                latency_count, latency_min, latency_sum / latency_count, latency_max, cycles_max, bound);
    $fdisplay(report, "FIGURE restart_latency_cycles %0d", cycles_max);
    if (failures == 0 && latency_count + cut_short == events) $fdisplay(report, "RESTART PASS");
    else begin
      $fdisplay(report, "failures %0d, the first: %0s", failures, first_failure);
      $fdisplay(report, "RESTART FAIL");
    end
    $fclose(report);
    $display("restart simulation done: %0d failures, %0d restarts measured", failures, latency_count);
    $finish;
  end

  // watchdog
  initial begin
    #(50_000_000.0);
    $display("RESTART FAIL: watchdog at %0.3f ns", $realtime);
    $fdisplay(report, "RESTART FAIL");
    $finish;
  end

endmodule

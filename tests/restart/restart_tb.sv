`timescale 1ns/1ps

// SRAM contents by instance name; a flat netlist keeps the instance paths as escaped names
`ifdef NETLIST
`define TABLE0 dut.\u_linearize.u_table0.u_macro .mem
`define TABLE1 dut.\u_linearize.u_table1.u_macro .mem
`define TABLE2 dut.\u_linearize.u_table2.u_macro .mem
`define TABLE3 dut.\u_linearize.u_table3.u_macro .mem
`define DELAY0 dut.\u_lms.u_delay0.u_macro .mem
`define DELAY1 dut.\u_lms.u_delay1.u_macro .mem
`else
`define TABLE0 dut.u_linearize.u_table0.u_macro.mem
`define TABLE1 dut.u_linearize.u_table1.u_macro.mem
`define TABLE2 dut.u_linearize.u_table2.u_macro.mem
`define TABLE3 dut.u_linearize.u_table3.u_macro.mem
`define DELAY0 dut.u_lms.u_delay0.u_macro.mem
`define DELAY1 dut.u_lms.u_delay1.u_macro.mem
`endif

module restart_tb;

  localparam real MOD_PERIOD = 12.5;
  localparam real OUT_PERIOD = 20.0;
  localparam real REG_PERIOD = 50.0;
  localparam real AON_PERIOD = 100.0;
  localparam real NEVER = 1.0e15;
  // outputs are sampled this long after an edge, since the netlist's flops switch 1 ns after their clock
  localparam real SETTLE = 2.0;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_SOFT_RESET = 8'h02;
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
  reg [1023:0] record_path;
  integer output_flip;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("events=%d", events)) events = 200;
    if (!$value$plusargs("bound=%d", bound)) bound = 96;
    if (!$value$plusargs("flip=%d", flip_event)) flip_event = -1;
    if (!$value$plusargs("early=%d", early_percent)) early_percent = 25;
    if (!$value$plusargs("before_ack=%d", before_ack)) before_ack = 0;
    if (!$value$plusargs("report=%s", report_path)) report_path = "restart_report.txt";
    if (!$value$plusargs("record=%s", record_path)) record_path = "restart_record.txt";
    if (!$value$plusargs("output_flip=%d", output_flip)) output_flip = -1;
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

  // reset kinds
  localparam int KIND_STANDBY = 0;
  localparam int KIND_POWER_UP = 1;
  localparam int KIND_POR = 2;
  localparam int KIND_MOD = 3;
  localparam int MIN_RESET_CYCLES = 4;

  integer restart_kind = KIND_POWER_UP;

  // model record
  localparam int HALFBAND_TAPS = 47;
  localparam int RECORD_GROUPS = 80;
  localparam int RECORD_OUTPUTS = 16;

  integer    record = 0;
  bit        segment_open = 0;
  bit        segment_recording = 0;
  integer    segment_kind = 0;
  integer    segment_event = 0;
  integer    segment_groups = 0;
  integer    segment_outputs = 0;
  reg [15:0] segment_code [0:RECORD_GROUPS - 1];
  reg [31:0] segment_phase [0:RECORD_GROUPS - 1];
  reg [15:0] segment_output [0:RECORD_OUTPUTS - 1];
  reg [31:0] segment_table [0:1023];
  reg [31:0] segment_lms_step;
  integer    segment_dl_delay;
  integer    segment_mod_latency;
  reg [1:0]  segment_ctrl;
  reg [15:0] segment_gain;
  bit        segment_gain_known;
  integer    recorded_segments = 0;
  integer    recorded_outputs = 0;
  integer    unrecorded_segments = 0;
  integer    unrecorded_outputs = 0;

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

  reg [15:0] captured_code [0:255];
  reg [31:0] captured_phase [0:255];

  always @(posedge clk_mod) begin
    mod_edges = mod_edges + 1;
    mod_rise = $realtime;
    captured_code[mod_edges % 256] = mod_code;
    captured_phase[mod_edges % 256] = mod_phase;
    record_group(mod_edges);
  end
  always @(posedge clk_out) out_rise = $realtime;
  always @(posedge clk_reg) reg_rise = $realtime;
  always @(posedge clk_aon) aon_rise = $realtime;

  // no output unknown
  bit     x_watch = 0;
  integer x_samples = 0;
  integer x_faults = 0;

  // The netlist drives scan_out from the last register of each chain, which has no reset, so it is counted apart.
  integer  scan_unknown = 0;
  realtime scan_unknown_last = 0;

  task automatic check_known(input string clock_name);
    begin
      x_samples = x_samples + 1;
`ifdef NETLIST
      if ((^scan_out) === 1'bx) begin
        scan_unknown = scan_unknown + 1;
        scan_unknown_last = $realtime;
      end
      if ((^{mod_dither, out_data, out_valid, reg_ack, reg_rdata, stby_ack}) === 1'bx) begin
`else
      if ((^{mod_dither, out_data, out_valid, reg_ack, reg_rdata, stby_ack, scan_out}) === 1'bx) begin
`endif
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
    #(SETTLE);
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
  reg [15:0] gain_stop = 16'd16384;
  reg [15:0] gain_previous;
  bit        gain_stop_known = 1;
  bit        adapting = 0;

  function automatic [31:0] table_word(input integer lane, input integer entry);
    case (lane)
      0: table_word = `TABLE0[entry];
      1: table_word = `TABLE1[entry];
      2: table_word = `TABLE2[entry];
      default: table_word = `TABLE3[entry];
    endcase
  endfunction

  function automatic [31:0] delay_word(input integer line, input integer entry);
    if (line == 0) delay_word = `DELAY0[entry];
    else delay_word = `DELAY1[entry];
  endfunction

  task automatic load_table(input integer lane, input integer entry, input [31:0] word);
    case (lane)
      0: `TABLE0[entry] = word;
      1: `TABLE1[entry] = word;
      2: `TABLE2[entry] = word;
      default: `TABLE3[entry] = word;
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
`ifdef NETLIST
      if (adapting) gain_stop_known = 0;
`else
      gain_stop = dut.u_lms.gain;
`endif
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
`ifndef NETLIST
      if (dut.u_lms.gain !== gain_stop)
        fail($sformatf("%0s: gain %h, %h at the stop", where, dut.u_lms.gain, gain_stop));
`endif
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
      group0_time = NEVER;
      flush_segment();
      compare_state("restart edge", 1);
      awaiting_group0 = 1;
    end
  end

  // the first change of mod_dither after the datapath reset marks the capture edge of group 0
  always @(posedge clk_mod) begin
    #(SETTLE);
    if (awaiting_group0) begin
      if (mod_dither !== RESET_DITHER) begin
        awaiting_group0 = 0;
        group0_index = mod_edges;
        group0_time = mod_rise;
        measure_reset();
        open_segment();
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
    #(SETTLE);
    if (out_valid === 1'b1) begin
      samples = samples + 1;
      if (out_rise >= quiet_from && out_rise < quiet_to)
        fail($sformatf("out_valid at %0.3f ns, between the stop and the first output of the restart", out_rise));
      if (segment_open && out_rise >= restart_edge_time + 40 * MOD_PERIOD && segment_outputs < RECORD_OUTPUTS) begin
        segment_output[segment_outputs] = out_data;
        segment_outputs = segment_outputs + 1;
      end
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
        #(SETTLE);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %h", address));
      rdata = reg_rdata;
      if (reg_input_delay > SETTLE) #(reg_input_delay - SETTLE);
      reg_req = 1'b0;
      cycles = 0;
      while (reg_ack !== 1'b0 && cycles < 64) begin
        @(posedge clk_reg);
        #(SETTLE);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high for address %h", address));
    end
  endtask

  reg [31:0] setting_lms_step = 32'h888;
  integer    setting_dl_delay = 2;
  integer    setting_mod_latency = 0;
  reg [1:0]  setting_ctrl = 2'b00;

  task automatic reg_write(input [7:0] address, input [31:0] data);
    reg [31:0] ignored;
    begin
      reg_access(1'b1, address, data, ignored);
      case (address)
        ADDRESS_LMS_STEP: setting_lms_step = data;
        ADDRESS_DL_DELAY: setting_dl_delay = (data[7:0] < 2) ? 2 : data[7:0];
        ADDRESS_MOD_LATENCY: setting_mod_latency = data[3:0];
        ADDRESS_CTRL: setting_ctrl = data[1:0];
        default: ;
      endcase
    end
  endtask

  task automatic default_settings();
    setting_lms_step = 32'h888;
    setting_dl_delay = 2;
    setting_mod_latency = 0;
    setting_ctrl = 2'b00;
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
      if (gain_stop_known && value !== {{16{gain_stop[15]}}, gain_stop})
        fail($sformatf("register read of GAIN: %h, %h at the stop", value, gain_stop));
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
  integer  ack_fall_index = 0;
  realtime ack_fall_time = 0;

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
    if (stby_ack === 1'b0 && ack_previous === 1'b1) begin
      ack_fall_index = mod_edges;
      ack_fall_time = $realtime;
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
        if (cycles > bound && restart_kind != KIND_POR)
          fail($sformatf("first out_valid %0d clk_mod cycles after the restart edge, bound %0d", cycles, bound));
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

  // datapath reset length
  // Group 0 is captured at the first active edge after the release. Before the reset can count clocked cycles,
  // stby_req or SOFT_RESET.mod passes its two-flop synchronizer and the gate opens at the next edge; after por_n the
  // controller's own reset synchronizer adds two edges. The edges from the reference edge to group 0, less that
  // depth, are therefore the most clocked cycles that the reset can have lasted.
  integer kind_releases [0:3];
  integer kind_edges_min [0:3];
  integer kind_edges_max [0:3];
  integer kind_held_count [0:3];
  integer kind_held_min [0:3];
  integer kind_held_max [0:3];
  integer kind_latency_count [0:3];
  real    kind_latency_min [0:3];
  real    kind_latency_max [0:3];
  integer group0_bounded = 0;
  integer kind_index;

  initial for (kind_index = 0; kind_index < 4; kind_index = kind_index + 1) begin
    kind_releases[kind_index] = 0;
    kind_edges_min[kind_index] = 1 << 30;
    kind_edges_max[kind_index] = 0;
    kind_held_count[kind_index] = 0;
    kind_held_min[kind_index] = 1 << 30;
    kind_held_max[kind_index] = 0;
    kind_latency_count[kind_index] = 0;
    kind_latency_min[kind_index] = 1.0e9;
    kind_latency_max[kind_index] = 0.0;
  end

  function automatic string kind_label(input integer kind);
    case (kind)
      KIND_STANDBY: kind_label = "standby";
      KIND_POWER_UP: kind_label = "por_n with stby_req high";
      KIND_POR: kind_label = "por_n in traffic";
      default: kind_label = "SOFT_RESET.mod";
    endcase
  endfunction

  function automatic integer reset_depth(input integer kind);
    reset_depth = (kind == KIND_POR) ? 5 : 3;
  endfunction

  // the regional flops release two edges after the source, which the specification states for the restart after
  // por_n, where group 0 comes at edge 12 with edge 3 acting as the restart edge
  localparam int REGIONAL_EDGES = 2;

  task automatic measure_reset();
    integer edges;
    begin
      edges = group0_index - restart_edge_index;
      kind_releases[restart_kind] = kind_releases[restart_kind] + 1;
      if (edges < kind_edges_min[restart_kind]) kind_edges_min[restart_kind] = edges;
      if (edges > kind_edges_max[restart_kind]) kind_edges_max[restart_kind] = edges;
      if (edges - reset_depth(restart_kind) < MIN_RESET_CYCLES)
        fail($sformatf("%0s: group 0 captured %0d clk_mod edges after the reference edge, so the datapath reset lasted at most %0d clocked cycles, fewer than %0d",
                       kind_label(restart_kind), edges, edges - reset_depth(restart_kind), MIN_RESET_CYCLES));
      if (edges > reset_depth(restart_kind) + MIN_RESET_CYCLES + REGIONAL_EDGES)
        fail($sformatf("%0s: group 0 captured %0d clk_mod edges after the reference edge, later than the %0d of the specified sequence",
                       kind_label(restart_kind), edges, reset_depth(restart_kind) + MIN_RESET_CYCLES + REGIONAL_EDGES));
      // the release and the fall of stby_ack share a cycle, so group 0 comes at the next edge
      if (restart_kind != KIND_MOD) begin
        if (ack_fall_time < restart_edge_time)
          fail($sformatf("%0s: group 0 captured while stby_ack is still high", kind_label(restart_kind)));
        else if (group0_index != ack_fall_index + 1)
          fail($sformatf("%0s: group 0 captured %0d clk_mod edges after the fall of stby_ack, not at the next edge",
                         kind_label(restart_kind), group0_index - ack_fall_index));
        else group0_bounded = group0_bounded + 1;
      end
    end
  endtask

`ifndef NETLIST
  // clocked cycles at the controller's datapath reset source, on the RTL only
  integer source_held = 0;

  always @(posedge dut.clk_mod_gated) if (dut.dp_rst_n_src === 1'b0) source_held = source_held + 1;
  always @(negedge dut.dp_rst_n_src) source_held = 0;
  always @(posedge dut.dp_rst_n_src) begin
    kind_held_count[restart_kind] = kind_held_count[restart_kind] + 1;
    if (source_held < kind_held_min[restart_kind]) kind_held_min[restart_kind] = source_held;
    if (source_held > kind_held_max[restart_kind]) kind_held_max[restart_kind] = source_held;
    if (source_held < MIN_RESET_CYCLES)
      fail($sformatf("%0s: datapath reset source released after %0d clocked cycles, fewer than %0d",
                     kind_label(restart_kind), source_held, MIN_RESET_CYCLES));
  end
`endif

  task automatic note_reset_latency(input integer kind, input real elapsed);
    if (elapsed >= 0.0) begin
      kind_latency_count[kind] = kind_latency_count[kind] + 1;
      if (elapsed < kind_latency_min[kind]) kind_latency_min[kind] = elapsed;
      if (elapsed > kind_latency_max[kind]) kind_latency_max[kind] = elapsed;
    end
  endtask

  // record of each restart for the reference model
  // The samples captured from group 0 on, the tables and gain at the release, the settings and the first outputs go
  // to a file that the model replays after the run, since the model does not compile in this simulator.

  task automatic open_segment();
    integer i;
    begin
      segment_open = 1;
      segment_recording = 1;
      segment_kind = restart_kind;
      segment_event = current_event;
      segment_code[0] = captured_code[group0_index % 256];
      segment_phase[0] = captured_phase[group0_index % 256];
      segment_groups = 1;
      segment_outputs = 0;
      for (i = 0; i < 1024; i = i + 1) segment_table[i] = table_stop[i];
      segment_lms_step = setting_lms_step;
      segment_dl_delay = setting_dl_delay;
      segment_mod_latency = setting_mod_latency;
      segment_ctrl = setting_ctrl;
      segment_gain = gain_stop;
      segment_gain_known = gain_stop_known;
    end
  endtask

  task automatic record_group(input integer index);
    if (segment_recording) begin
      if (stby_req === 1'b1 || segment_groups >= RECORD_GROUPS) segment_recording = 0;
      else begin
        segment_code[segment_groups] = captured_code[index % 256];
        segment_phase[segment_groups] = captured_phase[index % 256];
        segment_groups = segment_groups + 1;
      end
    end
  endtask

  task automatic flush_segment();
    integer i;
    integer lane;
    reg [15:0] value;
    begin
      if (segment_open) begin
        segment_open = 0;
        segment_recording = 0;
        if (!segment_gain_known) begin
          unrecorded_segments = unrecorded_segments + 1;
          unrecorded_outputs = unrecorded_outputs + segment_outputs;
        end else if (segment_outputs > 0 && record != 0) begin
          $fdisplay(record, "segment %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", recorded_segments, segment_event, segment_kind,
                    segment_lms_step[3:0], segment_lms_step[7:4], segment_lms_step[11:8], segment_dl_delay, segment_mod_latency,
                    segment_ctrl[0], segment_ctrl[1], $signed(segment_gain));
          for (lane = 0; lane < 4; lane = lane + 1) begin
            $fwrite(record, "table %0d", lane);
            for (i = 0; i < 256; i = i + 1) $fwrite(record, " %h", segment_table[lane * 256 + i]);
            $fwrite(record, "\n");
          end
          for (i = 0; i < segment_groups; i = i + 1) $fdisplay(record, "group %0d %h %h", i, segment_code[i], segment_phase[i]);
          for (i = 0; i < segment_outputs; i = i + 1) begin
            value = segment_output[i];
            if (recorded_outputs + i == output_flip) begin
              value[0] = ~value[0];
              $display("note: recorded output %0d (segment %0d, output %0d) has bit 0 flipped", output_flip, recorded_segments, i);
            end
            if ((^value) === 1'bx) $fdisplay(record, "output %0d unknown", i);
            else $fdisplay(record, "output %0d %h", i, value);
          end
          $fdisplay(record, "end %0d %0d %0d", recorded_segments, segment_groups, segment_outputs);
          recorded_segments = recorded_segments + 1;
          recorded_outputs = recorded_outputs + segment_outputs;
        end
      end
    end
  endtask

  // gain through the register port after each restart
  // The read is sent 160 ns after group 0, once the register side can no longer see the standby, so that the
  // bridge takes it by edge 25 of the segment, before the first gain update at edge 32.
  localparam real GAIN_READ_DELAY = 160.0;

  // After a clock stop the register side refuses bridge accesses until STATUS.mod_clock_stopped has cleared: up to
  // 16 edges for the monitor's bit 4 to change, three clk_aon cycles to see it and three clk_reg cycles to cross.
  localparam real MONITOR_CLEAR = 800.0;

  integer gain_port_reads = 0;
  integer gain_port_compares = 0;
  integer gain_port_skipped = 0;

  task automatic gain_after_restart();
    reg [31:0] value;
    bit refused;
    begin
      while (awaiting_group0) @(posedge clk_mod);
      // with gain adaptation on, a read that waits for the monitor would come after the first gain update
      if (group0_time < NEVER && group0_time + GAIN_READ_DELAY < mod_resumed_at + MONITOR_CLEAR && setting_ctrl[1])
        gain_port_skipped = gain_port_skipped + 1;
      else if (group0_time < NEVER) begin
        if ($realtime < group0_time + GAIN_READ_DELAY) #(group0_time + GAIN_READ_DELAY - $realtime);
        if ($realtime < mod_resumed_at + MONITOR_CLEAR) #(mod_resumed_at + MONITOR_CLEAR - $realtime);
        reg_read(ADDRESS_GAIN, value);
        read_refused(refused);
        gain_port_reads = gain_port_reads + 1;
        if (refused) fail("the GAIN read after the restart was refused");
        else begin
          if (gain_stop_known) begin
            gain_port_compares = gain_port_compares + 1;
            if (value !== {{16{gain_stop[15]}}, gain_stop})
              fail($sformatf("GAIN read after the restart: %h, %h at the stop", value, gain_stop));
          end
          if (segment_open && !segment_gain_known) begin
            segment_gain = value[15:0];
            segment_gain_known = 1;
          end
          gain_stop = value[15:0];
          gain_stop_known = 1;
        end
      end
    end
  endtask

  real    restart_elapsed;
  integer restart_cycles;

  task restart_outputs();
    fork
      first_output(restart_elapsed, restart_cycles);
      gain_after_restart();
    join
  endtask

  // resets in traffic, at fixed points of the run in 200ths of the event count
  integer mod_resets = 0;
  integer por_pulses = 0;
  integer standby_count_base = 0;
  bit     clear_pending = 0;
  realtime ack_rise_time = 0;

  function automatic bit reset_due(input integer number, input integer kind);
    integer k;
    integer at;
    begin
      reset_due = 0;
      for (k = 0; k < 4; k = k + 1) begin
        if (kind == KIND_POR) at = (k == 0) ? 12 : (k == 1) ? 30 : (k == 2) ? 185 : -1;
        else at = (k == 0) ? 25 : (k == 1) ? 80 : (k == 2) ? 125 : 170;
        if (at >= 0 && number == (events * at + 100) / 200) reset_due = 1;
      end
    end
  endfunction

  // the restart after a mod soft reset counts from the first clk_mod edge after the clearing write is acknowledged
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (clear_pending) begin
      clear_pending = 0;
      restart_pending = 1;
    end
  end

  task automatic mod_reset_event();
    integer hold;
    begin
      mod_resets = mod_resets + 1;
      segment_recording = 0;
      dither_tracking = 0;
      restart_kind = KIND_MOD;
      reg_write(ADDRESS_SOFT_RESET, 32'h1);
      quiet_from = $realtime + 30 * MOD_PERIOD;
      quiet_to = NEVER;
      hold = random_range(4, 12);
      while ($realtime < ack_rise_time + hold * REG_PERIOD) @(posedge clk_reg);
      take_snapshot();
      gain_stop = 16'd16384;
      gain_stop_known = 1;
      restart_edge_time = NEVER;
      awaiting_output = 1;
      first_output_time = NEVER;
      clear_pending = 1;
      reg_write(ADDRESS_SOFT_RESET, 32'h0);
      quiet_to = restart_edge_time + 40 * MOD_PERIOD;
      restart_outputs();
      note_reset_latency(KIND_MOD, restart_elapsed);
    end
  endtask

  // por_n in traffic with stby_req low, after which the controller restarts at once with the reset settings
  task automatic por_event();
    integer i;
    real length;
    begin
      por_pulses = por_pulses + 1;
      segment_recording = 0;
      dither_tracking = 0;
      restart_kind = KIND_POR;
      @(posedge clk_mod);
      #(sub_cycle());
      restart_edge_time = NEVER;
      awaiting_output = 1;
      first_output_time = NEVER;
      // in the netlist models the asynchronous assertion passes several flops, each 1 ns late, so out_valid may
      // stay high for a few ns
      quiet_from = $realtime + 5.0;
      quiet_to = NEVER;
      por_n = 1'b0;
      length = random_range(400, 800) + random_real();
      #100;
      for (i = 0; i < 1024; i = i + 1) load_table(i / 256, i % 256, initial_word(i / 256, i % 256));
      take_snapshot();
      gain_stop = 16'd16384;
      gain_stop_known = 1;
      default_settings();
      #(length - 100.0);
      restart_pending = 1;
      por_n = 1'b1;
      standby_count_base = ack_rises;
      @(posedge clk_mod);
      #0.1;
      quiet_to = restart_edge_time + 40 * MOD_PERIOD;
      release_watch = 1;
      restart_outputs();
      note_reset_latency(KIND_POR, restart_elapsed);
      reg_write(ADDRESS_LMS_STEP, LMS_STEP);
      reg_write(ADDRESS_DL_DELAY, DL_DELAY);
      reg_write(ADDRESS_MOD_LATENCY, MOD_LATENCY);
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
  integer  adapt_on;
  integer  adapt_off;
  integer  kind;
  integer  traffic;
  integer  length;
  integer  latency_cycles;
  real     latency;
  realtime standby_from;
  real     standby_ns;
  real     stop_ns;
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
    record = $fopen(record_path, "w");
    if (record == 0) begin
      $display("RESTART FAIL: cannot open the model record %0s", record_path);
      $fdisplay(report, "RESTART FAIL");
      $finish;
    end
    $fdisplay(record, "record kennet_dbe seed %0d events %0d taps %0d", seed, events, HALFBAND_TAPS);
    adapt_on = (events * ADAPT_ON_EVENT + 100) / 200;
    adapt_off = (events * ADAPT_OFF_EVENT + 100) / 200;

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
    restart_outputs();
    latency = restart_elapsed;
    latency_cycles = restart_cycles;
    note_reset_latency(KIND_POWER_UP, latency);
    $fdisplay(report, "stop and restart simulation of kennet_dbe, seed %0d, %0d events, bound %0d clk_mod cycles", seed, events, bound);
    $fdisplay(report, "LMS_STEP %h, DL_DELAY %0d, MOD_LATENCY %0d, table and gain adaptation in the traffic of events %0d to %0d",
              LMS_STEP, DL_DELAY, MOD_LATENCY, adapt_on + 1, adapt_off);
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
      adapting = (number > adapt_on && number <= adapt_off);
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
        if (reset_due(number, KIND_MOD)) begin
          mod_reset_event();
          repeat (random_range(20, 200)) @(posedge clk_mod);
        end
        if (reset_due(number, KIND_POR)) begin
          por_event();
          repeat (random_range(20, 200)) @(posedge clk_mod);
        end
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
      if (number == adapt_on) reg_write(ADDRESS_CTRL, 32'h3);
      if (number == adapt_off) reg_write(ADDRESS_CTRL, 32'h0);

      // restart, and the draw for an early request of the next event
      // The draw takes no random number at +early=0, so that run repeats the draw of the runs without early requests.
      restart_kind = KIND_STANDBY;
      release_standby();
      standby_ns = restart_edge_time - ack_time;
      early_next = 0;
      if (early_percent > 0 && number < events) early_next = (random_range(0, 99) < early_percent);
      // an event with a reset in its traffic needs its traffic
      if (reset_due(number + 1, KIND_MOD) || reset_due(number + 1, KIND_POR)) early_next = 0;
      if (early_next) begin
        early_edges = random_range(4, expected_cycles);
        if (early_edges == 4) early_phase = random_range($rtoi($ceil(release_offset * 1000.0)), 12499) / 1000.0;
        else early_phase = sub_cycle();
        await_early_request(early_edges, early_phase, latency, latency_cycles);
      end else begin
        restart_outputs();
        latency = restart_elapsed;
        latency_cycles = restart_cycles;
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
    if (events >= adapt_on && events < adapt_off) reg_write(ADDRESS_CTRL, 32'h0);
    restart_kind = KIND_STANDBY;
    release_standby();
    restart_outputs();
    read_back();
    reg_read(ADDRESS_STANDBY_COUNT, value);
    if (value[15:0] !== ack_rises[15:0] - standby_count_base[15:0])
      fail($sformatf("STANDBY_COUNT %0d, %0d rises of stby_ack seen since the last por_n", value[15:0], ack_rises - standby_count_base));
    flush_segment();
    $fdisplay(record, "records %0d outputs %0d", recorded_segments, recorded_outputs);
    $fclose(record);

    $fdisplay(report, "");
    $fdisplay(report, "standby kinds: %0d short, %0d long with clk_mod running, %0d with clk_mod stopped (%0d of them long enough to be flagged)",
              kind_count[0], kind_count[1], kind_count[2], stopped_long);
    $fdisplay(report, "table and gain comparisons against the stop %0d, register read-backs %0d, refused-access checks in standby %0d",
              compare_count, readbacks, refusals);
    $fdisplay(report, "distinct gains at the stops %0d, output samples %0d, output samples checked for unknowns %0d (%0d unknown)",
              gain_values, samples, x_samples, x_faults);
`ifdef NETLIST
    $fdisplay(report, "scan_out, not judged: %0d samples unknown, the last at %0.3f ns", scan_unknown, scan_unknown_last);
`endif
    $fdisplay(report, "standby acknowledge: largest %0.2f clk_mod cycles from stby_req, %0d rises of stby_ack, %0d falls with stby_req high",
              ack_cycles_max, ack_rises, ack_drops);
    $fdisplay(report, "early requests: %0d of %0d events, %0d of them with stby_ack still high at the rise",
              early_count, events, ack_held_at_request);
    $fdisplay(report, "restarts cut short by an early request before their first output: %0d", cut_short);
    if (latency_count > 0)
      $fdisplay(report, "restart latency over %0d restarts: min %0.2f, mean %0.2f, max %0.2f clk_mod cycles (largest whole count %0d, bound %0d)",
                latency_count, latency_min, latency_sum / latency_count, latency_max, cycles_max, bound);
    $fdisplay(report, "resets in traffic: %0d por_n pulses with stby_req low, %0d mod soft resets", por_pulses, mod_resets);
    for (kind_index = 0; kind_index < 4; kind_index = kind_index + 1) begin
      if (kind_releases[kind_index] > 0)
        $fdisplay(report, "datapath reset after %0s: %0d releases, group 0 %0d to %0d clk_mod edges after the reference edge (latest %0d), at most %0d to %0d clocked cycles in reset (minimum %0d)",
                  kind_label(kind_index), kind_releases[kind_index], kind_edges_min[kind_index], kind_edges_max[kind_index],
                  reset_depth(kind_index) + MIN_RESET_CYCLES + REGIONAL_EDGES,
                  kind_edges_min[kind_index] - reset_depth(kind_index), kind_edges_max[kind_index] - reset_depth(kind_index), MIN_RESET_CYCLES);
      if (kind_held_count[kind_index] > 0)
        $fdisplay(report, "datapath reset source after %0s: %0d releases, held %0d to %0d clocked cycles",
                  kind_label(kind_index), kind_held_count[kind_index], kind_held_min[kind_index], kind_held_max[kind_index]);
      if (kind_index != KIND_STANDBY && kind_latency_count[kind_index] > 0)
        $fdisplay(report, "first out_valid after %0s: %0.2f to %0.2f clk_mod cycles after the reference edge, %0d restarts",
                  kind_label(kind_index), kind_latency_min[kind_index], kind_latency_max[kind_index], kind_latency_count[kind_index]);
    end
`ifdef NETLIST
    $fdisplay(report, "datapath reset source: not measured, the netlist is judged at the pins");
`endif
    $fdisplay(report, "group 0 at the first clk_mod edge after the fall of stby_ack: %0d releases", group0_bounded);
    $fdisplay(report, "gain reads through the register port after a restart %0d, compared with the gain at the stop %0d, left out after a clock stop with gain adaptation on %0d",
              gain_port_reads, gain_port_compares, gain_port_skipped);
    $fdisplay(report, "model record: %0d restarts with %0d outputs, %0d restarts with %0d outputs left out because the gain at the release is not known",
              recorded_segments, recorded_outputs, unrecorded_segments, unrecorded_outputs);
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

# Kennet-DBE, 90 MHz grade: the specification's limits for the level kennet_dbe_90. The modulator samples at
# 360 MS/s, so clk_mod runs at 90 MHz; every other limit is the 80 MHz grade's (level kennet_dbe).

kind = "block"
kit = "sky130hd"

# about 35,000 cells planned; ceiling at twice the estimate
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

# 3 mW per SRAM at 80 MHz, scaled with the clock to 90 MHz (3.375 mW) and rounded up
[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 3.4 }

# clocks, functional mode; clk_mod is the 360 MS/s sample clock divided by 4
[[timing.clock]]
name = "clk_mod"
modes = ["func"]
period_ns = 11.11
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_aon"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# test clock, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west: modulator bus, timed at the pins
[[timing.port]]
name = ["mod_code*", "mod_phase*"]
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "mod_dither*"
modes = ["func"]
output_ns = [0.0, 5.5]
against = "pin"

# east: output formatter
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [0.0, 9.0]

# south: register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# throughput: one output sample every two clk_mod cycles (45 MS/s at 90 MHz)
[[goal]]
figure = "bench_samples_per_kcycle"
min = 499.5

# fixed latencies, in clk_mod cycles
[[goal]]
figure = "bench_update_latency_cycles"
max = 4

[[goal]]
figure = "bench_standby_ack_cycles"
max = 16

[[goal]]
figure = "bench_restart_latency_cycles"
max = 96

# outline: the 80 MHz grade's goal, 48% starting utilization in a rectangle of at most 1.5:1
[[goal]]
figure = "die_area_um2"
max = 3030000

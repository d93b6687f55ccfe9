include = "signoff/kennet_dbe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/kennet_dbe/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/kennet_dbe/base/6_final.odb"
gds = "build/flow/results/sky130hd/kennet_dbe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kennet_dbe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kennet_dbe.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["model/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# drivers and loads at every port, as the chip's integration gives them
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# shift mode: 40% of the 40 ns test period each way, from the specification's scan budget
[[timing.port]]
name = ["scan_in*", "scan_out*", "mod_code*", "mod_phase*", "mod_dither*", "out_data*", "out_valid", "reg_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# functional mode: the stitched scan ports, timed on clk_mod
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# lockup latches where a chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains of one scan chain, inserted by flow/scan_stitch.tcl"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement by flow/scan_stitch.tcl"

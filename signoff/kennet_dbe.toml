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

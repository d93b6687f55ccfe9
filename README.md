# Kennet-DBE

Kennet-DBE is the digital back end of a 320 MS/s VCO-quantizer MASH sigma-delta ADC with 16 MHz of bandwidth. It
takes four modulator samples per 80 MHz clk_mod cycle, linearizes the VCO stage through four 256 x 32 SRAM tables,
cancels the first-stage noise with a learned gain, decimates by 8 (CIC, then a 47-tap halfband) and delivers one
16-bit sample every two clk_mod cycles on clk_out. An LMS engine calibrates the tables and the gain in the background
from a dither that it drives into the modulator. The block is one flat level, `kennet_dbe`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, four asynchronous clocks, independent resets, clock stop and restart, and a
scan shift mode.

<img src="runs/run02_placed.png" width="480" alt="placed kennet_dbe: two rows of three SRAMs, logic in the central band">

The block is **not signed off**. The first full sign-off run (run 3, commit 584a0a4) passes 26 checks, DRC and LVS
among them, and fails crossings, slack (hold in shift mode), electrical and record, each listed in
`signoff/pending`. Layout figures come from run 3 unless the row says otherwise, testbench figures from commit
1531226 and from run 3, which agree.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_mod period, setup at ss with 5% OCV and 0.35 ns uncertainty | 12.5 ns, slack >= 0 | +0.695 ns (func), +3.212 ns (shift) | run 3 |
| hold, 50 ps uncertainty, ss and ff | slack >= 0 | func +0.120 ns (ss), +0.052 ns (ff); shift -0.393 ns (ss), -0.233 ns (ff): **open** | run 3 |
| recovery and removal on every asynchronous reset pin, both corners | slack >= 0 | recovery +6.385 ns (ss), +10.053 ns (ff); removal +0.120 ns (ss), +0.052 ns (ff) | run 3 |
| clk_mod skew, SRAM clock pins included | 0.6 ns | 0.472 ns (ss), 0.205 ns (ff) | run 3, scripts/clock_tree_check.tcl |
| clk_mod insertion delay, root gate and derate included | under 3.5 ns | 3.002 ns (ss), 1.120 ns (ff) | run 3, scripts/clock_tree_check.tcl |
| starting utilization | 48% | 48.02% at the floorplan, 49.8% routed | runs 2 and 3 |
| aspect ratio | at most 1.5:1 | 1.34:1 (core 1,990.42 x 1,485.12 um, die 2,010.66 x 1,506.88 um) | run 2 |
| signal layers | met1 to met4 | met1 to met4; met5 wire length 0 | run 3 |
| static IR drop, 3 mW per SRAM | 3% per rail | 0.24% (4.3 mV), an estimate resting on the SRAM power figure | run 3 |
| DRC, LVS | clean | 0 markers; LVS clean with the SRAMs as black boxes | run 3 |
| cells | about 35,000 (locked ceiling 70,000) | 27,528 synthesized, 33,136 placed | run 3 |
| throughput (`samples_per_kcycle`) | at least 499.5 | 500.00 | bench, test=workload |
| table update to lookup (`update_latency_cycles`) | at most 4 | 4 | bench, test=update |
| standby acknowledge (`standby_ack_cycles`) | at most 16 | 10 | bench, test=standby |
| first output after restart (`restart_latency_cycles`) | at most 96 | 81 | bench, test=standby (about 20 restarts) |
| 200-event stop and restart simulation | tables and gain bit-identical, no unknown output, every restart within 96 | not written yet: **open** | |
| scan shift through all eight chains | every chain flushes | 8 of 8 pass (`make scan_sim`) | run 2's netlist |

Timing at the SRAM rests on its typical view only, and power and IR drop on the 3 mW assumed for each SRAM, so those
figures are estimates. The design is flat, so its flat timing is the level's own sign-off timing.

## Status

Closed: the specification and interface, the design review table, the full RTL at full size, the reference model,
the self-checking testbench (ten runs, all passing), mutants and coverage, the constraints for both modes, the flow
to GDS with scan stitching, the floorplan and scan check, the four-state simulation (`make xstate_sim`), the scan
shift simulation (`make scan_sim`), the clock-tree check, and DRC and LVS.

Open: the crossing entries, hold in shift mode, the clock-tree slew after antenna repair, one scan input port buffer,
the recorded sign-off row (all in `signoff/pending`); the 200-event stop and restart simulation; RTL freeze; better
tests for the seven surviving mutants; a failure of the reset_together run with two other testbench seeds
(doc/verification.rst, Known weaknesses).

## Using the repository

Required tools, as installed on the build machine: `signoff` (the project's sign-off command, `/usr/local/bin/signoff`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the
sky130A PDK with its SRAM macros in `$PDK_ROOT`. Only `signoff` decides sign-off; nothing here wraps or repeats its
checks.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing test: `make ci` |
| `make ci` | `signoff run signoff/kennet_dbe.toml --only lock,design,bench,mutants,coverage`, the flow through detailed placement with `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed database |
| `make flow` | synthesis through detailed placement in `build/flow`, then the floorplan and scan check |
| `make final`, `make clock_check` | the flow to GDS, and the clk_mod insertion and skew check on its database |
| `make scan_sim` | the scan shift simulation of the placed netlist |
| `make xstate_sim` | the four-state simulation of the RTL after por_n |
| `make placed_timing`, `make picture`, `make outline` | the run records' timing report, layout picture and outline derivation |

`build/` holds every generated file. Make it a link to a cache folder if you like; it is never committed.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock gate, clock mux and synchronizer wrappers |
| `model/` | reference model, halfband coefficient generator, SRAM simulation model |
| `tb/` | self-checking top-level testbench |
| `tests/scan/` | scan shift simulation |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS configuration and the Tcl hooks by stage |
| `scripts/` | floorplan check, SRAM run-time views, record scripts |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | run table and records |

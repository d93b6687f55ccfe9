# Kennet-DBE

Kennet-DBE is the digital back end of a 320 MS/s VCO-quantizer MASH sigma-delta ADC with 16 MHz of bandwidth. It
takes four modulator samples per 80 MHz clk_mod cycle, linearizes the VCO stage through four 256 x 32 SRAM tables,
cancels the first-stage noise with a learned gain, decimates by 8 (CIC, then a 47-tap halfband) and delivers one
16-bit sample every two clk_mod cycles on clk_out. An LMS engine calibrates the tables and the gain in the background
from a dither that it drives into the modulator. The block is one flat level, `kennet_dbe`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, four asynchronous clocks, independent resets, clock stop and restart, and a
scan shift mode.

<img src="runs/run02_placed.png" width="480" alt="placed kennet_dbe: two rows of three SRAMs, logic in the central band">

The block is **not signed off**. It is placed on its designed floorplan and meets placement timing, and its
testbench, mutants and coverage pass. Clock trees, routing and the full sign-off run are open. Layout figures come
from commit 3658303 (run 2), testbench figures from commit 1531226, unless the row says otherwise.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_mod period, setup at ss with OCV and 0.35 ns uncertainty | 12.5 ns, slack >= 0 | +1.43 ns, ideal clocks, placement parasitics (estimate) | run 2 |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.01 ns, ideal clocks | run 2 |
| recovery and removal on every asynchronous reset pin, both corners | met | not measured with a clock tree yet | open |
| clk_mod skew | 0.6 ns | no clock tree yet | open |
| clk_mod insertion delay, root gate included | under 3.5 ns | no clock tree yet | open |
| starting utilization | 48% | 48.02% at the floorplan, 49.02% placed | run 2 |
| aspect ratio | at most 1.5:1 | 1.34:1 (core 1,990.42 x 1,485.12 um) | run 2 |
| signal layers | met1 to met4 | MAX_ROUTING_LAYER met4, no pin above met4; not routed | run 2 |
| static IR drop, 3 mW per SRAM | 3% per rail | not run | open |
| cells | about 35,000 (locked ceiling 70,000) | 27,625 synthesized | run 2 |
| throughput (`samples_per_kcycle`) | at least 499.5 | 500.00 | bench, test=workload |
| table update to lookup (`update_latency_cycles`) | at most 4 | 4 | bench, test=update |
| standby acknowledge (`standby_ack_cycles`) | at most 16 | 10 | bench, test=standby |
| first output after restart (`restart_latency_cycles`) | at most 96 | 81 | bench, test=standby (20 restarts) |
| 200-event stop and restart simulation | tables and gain bit-identical, no unknown output, every restart within 96 | not written yet | open |
| scan shift through all eight chains | every chain flushes | 8 of 8 pass (`make scan_sim`) | run 2's netlist |

Timing before the clock tree rests on ideal clocks and the SRAM's typical view, so it is an estimate. The bench
figures come from `signoff run signoff/kennet_dbe.toml --only lock,design,bench,mutants,coverage` at commit 1531226:
bench 16 of 16 items, mutants and coverage passing (seven surviving mutants are listed in doc/verification.rst).

## Status

Closed: the specification and interface, the design review table, the full RTL at full size, the reference model,
the self-checking testbench (ten runs, all passing), mutants and coverage, the constraints for both modes, the flow
through detailed placement with scan stitching, the floorplan and scan check, the four-state simulation
(`make xstate_sim`), the scan shift simulation (`make scan_sim`) and the early sign-off on the placed database.

Open: clock trees, routing, GDS and the full sign-off run in both modes; the 200-event stop and restart simulation;
the clock-tree insertion and skew check on a final layout; better tests for the seven surviving mutants; a
failure of the reset_together run with two other testbench seeds (doc/verification.rst, Known weaknesses). Each
open sign-off item that fails will stand in `signoff/pending` with its figure once the full run is made.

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

# Kennet-DBE

Kennet-DBE is the digital back end of a 320 MS/s VCO-quantizer MASH sigma-delta ADC with 16 MHz of bandwidth. It
takes four modulator samples per 80 MHz clk_mod cycle, linearizes the VCO stage through four 256 x 32 SRAM tables,
cancels the first-stage noise with a learned gain, decimates by 8 (CIC, then a 47-tap halfband) and delivers one
16-bit sample every two clk_mod cycles on clk_out. An LMS engine calibrates the tables and the gain in the background
from a dither that it drives into the modulator. The block is one flat level, `kennet_dbe`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, four asynchronous clocks, independent resets, clock stop and restart, and a
scan shift mode.

<img src="runs/run04_routed.png" width="480" alt="routed kennet_dbe: two rows of three SRAMs, logic in the central band">

The block is **not signed off**. Run 4 (a clean checkout of commit a235294, `make signoff`) passed all 28 sign-off
checks that apply in a clone, in both modes, and failed only record, for a pending row that it made obsolete; the row
is removed and runs/signoff.csv holds that run's figures, so `signoff/pending` is empty. The RTL was changed after
run 4 (commit 228843b, delay lines kept across a restart), and the full flow and sign-off of that commit has not
been run yet. Layout figures below come from run 4, the stop and restart figures from commit 228843b.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_mod period, setup at ss with 5% OCV and 0.35 ns uncertainty | 12.5 ns, slack >= 0 | +0.754 ns (func), +2.146 ns (shift) | run 4 |
| hold, 50 ps uncertainty, ss and ff | slack >= 0 | func +0.172 ns (ss), +0.055 ns (ff); shift +0.421 ns (ss), +0.084 ns (ff) | run 4 |
| recovery and removal on every asynchronous reset pin, both corners | slack >= 0 | recovery +6.507 ns (ss), +10.084 ns (ff); removal +0.172 ns (ss), +0.055 ns (ff) | run 4 |
| clk_mod skew, SRAM clock pins included | 0.6 ns | 0.386 ns (ss), 0.166 ns (ff) | run 4, scripts/clock_tree_check.tcl |
| clk_mod insertion delay, root gate and derate included | under 3.5 ns | 2.925 ns (ss), 1.114 ns (ff) | run 4, scripts/clock_tree_check.tcl |
| starting utilization | 48% | 48.02% at the floorplan, 49.90% routed | runs 2 and 4 |
| aspect ratio | at most 1.5:1 | 1.34:1 (core 1,990.42 x 1,485.12 um, die 2,010.66 x 1,506.88 um) | run 4 |
| signal layers | met1 to met4 | met1 to met4; met5 wire length 0 | run 4 |
| static IR drop, 3 mW per SRAM | 3% per rail | 0.24% (4.34 mV), an estimate resting on the SRAM power figure | run 4 |
| DRC, LVS | clean | 0 markers; LVS clean with the SRAMs as black boxes | run 4 |
| clock-domain crossings | every crossing listed and of a known scheme | 344 crossings, 11 entries, pass | run 4 |
| cells | about 35,000 (locked ceiling 70,000) | 27,528 synthesized, 33,497 placed | run 4 |
| throughput (`samples_per_kcycle`) | at least 499.5 | 500.00 | run 4, bench test=workload |
| table update to lookup (`update_latency_cycles`) | at most 4 | 4 | run 4, bench test=update |
| standby acknowledge (`standby_ack_cycles`) | at most 16 | 10 | run 4, bench test=standby |
| first output after restart (`restart_latency_cycles`) | at most 96 | 81 | run 4, bench test=standby |
| 200-event stop and restart simulation | tables and gain bit-identical, no unknown output, every restart within 96 | pass: 200 restarts, 79.20 to 80.79 cycles (mean 80.01, largest whole count 81), 819,867 output samples with none unknown | commit 228843b, `make restart_sim` |
| scan shift through all eight chains | every chain flushes | 8 of 8 pass | run 4, `make scan_sim` |

Timing at the SRAM rests on its typical view only, and power and IR drop on the 3 mW assumed for each SRAM, so those
figures are estimates. The design is flat, so its flat timing is the level's own sign-off timing. The recovery and
removal slack that goes with the stop and restart simulation is the run 4 figure above (worst over every
asynchronous reset pin, func mode, ss and ff).

## Status

Closed: the specification and interface, the design review table, the full RTL at full size, the reference model,
the self-checking testbench (eleven runs, each also passing with seeds 1 to 8), mutants and coverage (lines 97.6%,
branches 96.2%, mutants 93.3% of all and 90% of control logic, from `signoff run --only
lock,design,bench,mutants,coverage` on the testbench commit after b43de00; in CI), the constraints for
both modes, the flow to GDS with scan stitching, the crossing entries, the floorplan and final-layout check
(`make check_floorplan`, `make check_final`), the four-state simulation, the scan shift simulation, the clock-tree
check, the 200-event stop and restart simulation, DRC and LVS. The hand-off views target (`make views`) was run once,
on a copy of a routed database of the same flow and RTL as run 4, and its own check passed; it has not run inside a
`make signoff` yet.

Open:
- the full flow and sign-off of commit 228843b, the RTL after the delay-line fix, and its recorded row; RTL freeze is
  therefore not declared yet, and the intended freeze point is 228843b;
- four mutants survive the draw of commit 228843b's testbench run, each argued in doc/verification.rst as invisible at
  the pins; no better test for them is written;
- the stop and restart simulation does not compare with the reference model after the first update, which does not
  compile in Icarus, and its standby requests come only after the previous restart's first output.

## Using the repository

Required tools, as installed on the build machine: `signoff` (the project's sign-off command, `/usr/local/bin/signoff`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the
sky130A PDK with its SRAM macros in `$PDK_ROOT`. Only `signoff` decides sign-off; nothing here wraps or repeats its
checks.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing test: `make ci` |
| `make ci` | `signoff run signoff/kennet_dbe.toml --only lock,design,bench,mutants,coverage`, the four-state and the stop and restart simulations, the flow through detailed placement with `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed database |
| `make flow` | synthesis through detailed placement in `build/flow`, then the floorplan and scan check |
| `make final`, `make clock_check` | the flow to GDS, and the clk_mod insertion and skew check on its database |
| `make signoff` | the flow to GDS, the sign-off run in both modes (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), then clock_check, check_final, scan_sim, xstate_sim, restart_sim and views; it fails if any step fails |
| `make check_final` | the floorplan, utilization, layer and scan targets on the final layout |
| `make restart_sim` | the 200-event stop and restart simulation of the RTL (Icarus, four-state), report in `build/flow/restart_sim` |
| `make views` | the hand-off views (GDS, LEF, netlists, SPEF and Liberty for ss, tt and ff, written SDC for both modes) in `build/flow/views` |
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

# Kennet-DBE

Kennet-DBE is the digital back end of a 320 MS/s VCO-quantizer MASH sigma-delta ADC with 16 MHz of bandwidth. It
takes four modulator samples per 80 MHz clk_mod cycle, linearizes the VCO stage through four 256 x 32 SRAM tables,
cancels the first-stage noise with a learned gain, decimates by 8 (CIC, then a 47-tap halfband) and delivers one
16-bit sample every two clk_mod cycles on clk_out. An LMS engine calibrates the tables and the gain in the background
from a dither that it drives into the modulator. The block is one flat level, `kennet_dbe`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, four asynchronous clocks, independent resets, clock stop and restart, and a
scan shift mode.

<img src="runs/run06_routed.png" width="480" alt="routed kennet_dbe: two rows of three SRAMs, logic in the central band">

Run 6 (a clean checkout of commit 34887fe, `make signoff`) ends in **SIGNOFF PASS**: all 29 sign-off checks that
apply pass in both modes, lock included, and every own check passes. frozen, rebuilt, levels and faults have nothing
to judge, and record wrote runs/signoff.csv. `signoff/pending` is empty. Every figure below comes from run 6 unless
its row names another source. `signoff run signoff/kennet_dbe.toml -D work=<run 6 build>/flow`, run again from
commit 4843aac (the run 6 figures committed), also ends in SIGNOFF PASS, with 30 checks passing and record within 2%
of runs/signoff.csv on all 19 figures.

## RTL freeze

The RTL is frozen at commit 228843b. Nothing under `rtl/` has changed since. The outline that it gives is a core of
1,990.42 x 1,485.12 um at (10.12, 10.88) in a die of 2,010.66 x 1,506.88 um (1.34:1), with a starting utilization of
48.02% at the floorplan (run 2). A later RTL change needs a reason from a report, a review or a failing test, and
is named in runs/ with the line that called for it.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_mod period, setup at ss with 5% OCV and 0.35 ns uncertainty | 12.5 ns, slack >= 0 | +0.730 ns (func), +2.029 ns (shift) | run 6 |
| hold, 50 ps uncertainty, ss and ff | slack >= 0 | func +0.427 ns (ss), +0.092 ns (ff); shift +0.410 ns (ss), +0.043 ns (ff) | run 6 |
| recovery and removal on every asynchronous reset pin, both corners | slack >= 0 | recovery +6.079 ns (ss), +9.945 ns (ff); removal +0.322 ns (ss), +0.105 ns (ff), func mode | run 6 |
| clk_mod skew, SRAM clock pins included | 0.6 ns | 0.405 ns (ss), 0.184 ns (ff) | run 6, scripts/clock_tree_check.tcl |
| clk_mod insertion delay, root gate and derate included | under 3.5 ns | 2.920 ns (ss), 1.102 ns (ff) | run 6, scripts/clock_tree_check.tcl |
| starting utilization | 48% | 48.02% at the floorplan, 50.04% routed | runs 2 and 6 |
| aspect ratio | at most 1.5:1 | 1.34:1 (core 1,990.42 x 1,485.12 um, die 2,010.66 x 1,506.88 um) | run 6 |
| signal layers | met1 to met4 | met1 to met4; met5 wire length 0 | run 6 |
| slew, capacitance, fanout | Liberty's and the SDC's limits (0.75 ns slew) | pass; worst SRAM input 0.649 ns at ss | run 6 |
| static IR drop, 3 mW per SRAM | 3% per rail | 0.24% (4.36 mV), an estimate resting on the SRAM power figure | run 6 |
| DRC, LVS | clean | 0 markers; LVS clean with the SRAMs as black boxes | run 6 |
| clock-domain crossings | every crossing listed and of a known scheme | 344 crossings, 11 entries, pass | run 6 |
| cells | about 35,000 (locked ceiling 70,000) | 27,714 synthesized, 34,172 placed | run 6 |
| throughput (`samples_per_kcycle`) | at least 499.5 | 500.00 | run 6, bench test=workload |
| table update to lookup (`update_latency_cycles`) | at most 4 | 4 | run 6, bench test=update |
| standby acknowledge (`standby_ack_cycles`) | at most 16 | 10 | run 6, bench test=standby |
| first output after restart (`restart_latency_cycles`) | at most 96 | 81 | run 6, bench test=standby |
| 200-event stop and restart simulation | tables and gain bit-identical, no unknown output, every restart within 96 | pass: 135 restarts measured, 79.20 to 80.78 cycles (mean 79.96, largest whole count 81); 65 cut short by an early request; 731,730 output samples with none unknown | run 6, `make restart_sim` |
| scan shift through all eight chains | every chain flushes | 8 of 8 pass | run 6, `make scan_sim` |
| lines and branches covered, mutants caught | 90%, 90%; 85% and 70% | 97.6%, 96.2%; 96.7% and 90% | run 6 |

Timing at the SRAM rests on its typical view only, and power and IR drop on the 3 mW assumed for each SRAM, so those
figures are estimates. The design is flat, so its flat timing is the level's own sign-off timing. The recovery and
removal slack that goes with the stop and restart simulation is the run 6 figure above (worst over every
asynchronous reset pin, func mode, ss and ff).

`make signoff` was run once from a clean checkout (run 6) and its output was compared with this README: every figure
in the table above is the one that run printed or wrote to its reports.

## Status

Closed: the specification and interface, the design review table, the full RTL at full size and its freeze, the
reference model, the self-checking testbench (eleven runs, each also passing with seeds 1 to 8), mutants and
coverage (in CI), the constraints for both modes, the flow to GDS with scan stitching, the crossing entries, the
floorplan and final-layout check (`make check_floorplan`, `make check_final`), the four-state simulation, the scan
shift simulation, the clock-tree check, the 200-event stop and restart simulation with early standby requests, the
hand-off views (`make views`, run inside run 6), DRC and LVS, and sign-off of the final layout (run 6).

Open:
- three mutants survive the draw (host_select in lane 0's port 0 enable, the standby synchronizer's first stage
  without reset, and bit 2 of the clk_mod monitor's counter); doc/verification.rst argues why no stated behaviour at
  the pins can see them, and no test for them is written;
- the stop and restart simulation does not compare the first output after a restart with the reference model,
  which does not compile in Icarus; the testbench's standby runs make that comparison for their restarts;
- with `+before_ack=1`, which raises a standby request while the previous stby_ack is still high, the stop and
  restart simulation fails; that request is outside the four-phase handshake of the interface document, so the run
  is a listed miss and not part of `make restart_sim`;
- the crossing entries name the Gray pointer's top bit (write_pointer[3]) and the last register of the last scan
  chain (out_data[9]) as this netlist has them; a change of synthesis or placement can move either name, and the
  crossings check then fails until the entry follows;
- the hold margin in shift mode at ff is +0.043 ns (a synchronizer input timed as a same-clock path).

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
| `make restart_sim` | the 200-event stop and restart simulation of the RTL (Icarus, four-state), report in `build/flow/restart_sim`; `scripts/restart_sim.sh OUT +seed=N +early=P +before_ack=1` runs other draws |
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

# Kennet-DBE

Kennet-DBE is the digital back end of a 320 MS/s VCO-quantizer MASH sigma-delta ADC with 16 MHz of bandwidth. It
takes four modulator samples per 80 MHz clk_mod cycle, linearizes the VCO stage through four 256 x 32 SRAM tables,
cancels the first-stage noise with a learned gain, decimates by 8 (CIC, then a 47-tap halfband) and delivers one
16-bit sample every two clk_mod cycles on clk_out. An LMS engine calibrates the tables and the gain in the background
from a dither that it drives into the modulator. The block is one flat level, `kennet_dbe`, in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, four asynchronous clocks, independent resets, clock stop and restart, and a
scan shift mode.

<img src="runs/run09_routed.png" width="480" alt="routed kennet_dbe: two rows of three SRAMs, logic in the central band">

**Release 1.0 is commit 24bcf5c.** Run 9, a clean checkout of that commit built with `make signoff
SIGNOFF_FLAGS=--record` next to the locked limits, ends in **SIGNOFF PASS**: all 29 sign-off checks that apply pass
in both modes, lock and the die-area goal included, and every own check passes (clock trees, final layout, scan
shift, four-state and stop and restart simulations on the RTL and on the hand-off netlist, views and the timing
abstract comparison). frozen, rebuilt, levels and faults have nothing to judge, and record wrote runs/signoff.csv.
`signoff run signoff/kennet_dbe.toml --release` on run 9's build, from commit e4d55ff (run 9's figures committed),
also ends in SIGNOFF PASS with 30 checks passing, record within 2% of runs/signoff.csv on all 19 figures, and nothing
open. `signoff/pending` is empty. Every figure below comes from run 9 unless its row names another source; later
commits change only documents and run records.

## RTL freeze

The RTL is frozen at commit db28e3a. That commit added keep attributes to the output FIFO's Gray registers and to the
synchronizer stages, so that synthesis keeps the crossing registers under their RTL names. Its reason is run 5's
crossings report line, quoted in runs/run07_clock_tree_trial.rst. The logic is otherwise that of 228843b. The outline
is a core of 1,990.42 x 1,485.12 um at (10.12, 10.88) in a die of 2,010.66 x 1,506.88 um (1.34:1, 3,029,823 um2
against the specification's goal of at most 3,030,000 um2), with a starting utilization of 48.02% at the floorplan (run 2).

## Targets

| Target | Limit | Measured (run 9) |
|---|---|---|
| clk_mod period, setup with 5% OCV and 0.35 ns uncertainty, ss / tt / ff | 12.5 ns, slack >= 0 | func +0.993 / +3.614 / +4.363 ns; shift +3.236 / +4.033 / +4.365 ns |
| hold, 50 ps uncertainty, ss / tt / ff (hold rows) | slack >= 0 | func +0.558 / +0.218 / +0.093 ns; shift +0.558 / +0.218 / +0.093 ns |
| recovery on every asynchronous reset pin, ss / tt / ff | slack >= 0 | func +5.958 / +8.761 / +9.911 ns; shift +11.408 / +11.871 / +12.078 ns |
| removal on every asynchronous reset pin, ss / tt / ff | slack >= 0 | func +0.173 / +0.140 / +0.083 ns (shift mode holds the resets inactive) |
| clk_mod skew, SRAM clock pins included | 0.6 ns | 0.361 ns (ss), 0.229 ns (tt), 0.161 ns (ff), `make clock_check` |
| clk_mod insertion delay, root gate and derate included | under 3.5 ns | 2.984 ns (ss), 1.676 ns (tt), 1.122 ns (ff), `make clock_check` |
| clock-path slew, every pin of every tree, ss / tt / ff | 0.5 ns (specification, Clock tree and power) | clk_mod and scan_clk 0.394 / 0.263 / 0.190 ns; clk_reg 0.356 / 0.228 / 0.172 ns; clk_out 0.230 / 0.146 / 0.107 ns; clk_aon 0.217 / 0.131 / 0.097 ns |
| die area | at most 3,030,000 um2 | 3,029,823 um2 (2,010.66 x 1,506.88 um) |
| starting utilization | 48% | 48.02% at the floorplan (run 2), 50.24% routed |
| aspect ratio | at most 1.5:1 | 1.34:1 (core 1,990.42 x 1,485.12 um) |
| signal layers | met1 to met4 | met1 to met4; met5 wire length 0 |
| slew, capacitance, fanout | Liberty's and the SDC's limits (0.75 ns data slew) | pass; worst SRAM input 0.559 ns at ss |
| static IR drop, 3 mW per SRAM | 3% per rail | 0.25% (4.52 mV), an estimate resting on the SRAM power figure; power 87.7 mW, also an estimate |
| DRC, LVS | clean | 0 markers; LVS clean with the SRAMs as black boxes |
| clock-domain crossings | every crossing listed and of a known scheme | 343 crossings, 10 entries, each naming RTL registers, pass |
| cells | about 35,000 (locked ceiling 70,000) | 27,869 synthesized, 34,453 placed |
| throughput (`samples_per_kcycle`) | at least 499.5 | 500.00, bench test=workload |
| table update to lookup (`update_latency_cycles`) | at most 4 | 4, bench test=update |
| standby acknowledge (`standby_ack_cycles`) | at most 16 | 10, bench test=standby |
| first output after restart (`restart_latency_cycles`) | at most 96 | 81, bench test=standby |
| 200-event stop and restart simulation, RTL | tables and gain bit-identical, no unknown output, every restart within 96 | pass: 153 restarts measured, 79.20 to 80.79 cycles (mean 80.01); 47 cut short by an early request; 717,399 output samples, none unknown; 2,536 outputs in 167 restarts equal to the reference model; group 0 nine clk_mod edges after every restart edge, datapath reset source held exactly 4 clocked cycles; `make restart_sim` |
| stop and restart simulation, hand-off netlist, 50 events | as above | pass: 39 restarts measured, 79.29 to 80.74 cycles (mean 80.05); 11 cut short; 172,501 output samples, none unknown (scan_out, which has no reset at the chain end, not judged); 646 outputs in 44 restarts equal to the reference model; `make restart_gate`, zero delay, no SDF |
| scan shift through all eight chains | every chain flushes | 8 of 8 pass, `make scan_sim` |
| timing models against the routed block, ss and ff, both modes | within 0.10 ns per port group | pass; largest difference 0.090 ns (out_data setup, func ss), `make abstract_check` |
| lines and branches covered, mutants caught | 90%, 90%; 85% and 70% | 97.6%, 96.3%; 100% (30 of 30) and 100% in control logic |

Timing at the SRAM rests on its typical view only, and power and IR drop on the 3 mW assumed for each SRAM, so those
figures are estimates. The design is flat, so its flat timing is the level's own sign-off timing.

`make signoff` was run from a clean checkout of 24bcf5c (run 9, runs/run09_release_signoff.rst) and its output was
compared with this README: every figure in the table above is one that run printed or wrote to its reports.

## Status

Closed: the specification and interface, the design review table, the full RTL at full size and its freeze, the
reference model, the self-checking testbench (eleven runs, each also passing with seeds 1 to 8), mutants (no
survivor) and coverage, the constraints for both modes with their clock-path slew limit, the flow to GDS with scan
stitching and clock trees built to that limit, crossing entries by RTL name, the floorplan and final-layout checks,
the four-state, scan shift, and stop and restart simulations (the latter compared with the reference model, with
reset lengths measured, and run on the hand-off netlist), the hand-off views in both modes with the abstract
comparison, DRC and LVS, and sign-off of the final layout with the die-area goal (run 9).

Open, and listed in doc/verification.rst and doc/integration.rst:
- with `+before_ack=1`, which raises a standby request while the previous stby_ack is still high, the stop and
  restart simulation fails; that request is outside the four-phase handshake of the interface document, so the run
  is a listed miss and not part of `make restart_sim`;
- on a netlist, scan_out is unknown after por_n until clk_mod has run (the last register of each chain has no
  reset); the gate-level simulation counts those samples and does not judge scan_out;
- the port 0 check of the table SRAMs lives in the SRAM simulation model and accepts a read without a write-back
  that comes 16 or more edges after the previous one;
- the clock nets still carry 24 antenna diodes on 20 nets (at most three on a net), within the clock-path limit;
- the timing models' clock-to-output arcs carry no derate, and the written SDC's `-ignore_clock_latency` bounds and
  reference pins must be turned into numbers for a model (integration notes, Views);
- the interface document does not state the output when clk_out stops, nor the clk_reg edge at which a write to
  SOFT_RESET.mod takes effect;
- SRAM timing rests on its typical view, and power and IR drop on 3 mW per SRAM (estimates); DRC and LVS treat the
  SRAMs as black boxes; the gate-level simulations have no SDF.

## Hand-off

`make views` writes the hand-off files into `build/flow/views` from the final database that sign-off judges:

| File | View |
|---|---|
| `kennet_dbe.gds` | layout, SRAM GDS merged |
| `kennet_dbe.lef` | LEF abstract |
| `kennet_dbe.v`, `kennet_dbe.pwr.v` | netlist, and the power-aware netlist |
| `kennet_dbe_ss.spef`, `kennet_dbe_tt.spef`, `kennet_dbe_ff.spef` | parasitics per corner |
| `kennet_dbe.func.sdc`, `kennet_dbe.shift.sdc` | constraints per mode |
| `kennet_dbe_func_{ss,tt,ff}.lib`, `kennet_dbe_shift_{ss,tt,ff}.lib` | timing models per mode and corner |

`make abstract_check` compares the models with the flat routed block, and `make restart_sim` and `make restart_gate
NETLIST=build/flow/views/kennet_dbe.v` run the stop and restart simulation on the RTL and on the hand-off netlist.
doc/integration.rst is the integration team's reference.

## Using the repository

Required tools, as installed on the build machine: `signoff` (the project's sign-off command, `/usr/local/bin/signoff`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the
sky130A PDK with its SRAM macros in `$PDK_ROOT`. Only `signoff` decides sign-off; nothing here wraps or repeats its
checks.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing test: `make ci` |
| `make ci` | `signoff run signoff/kennet_dbe.toml --only lock,design,bench,mutants,coverage`, the four-state and the stop and restart simulations of the RTL, the flow through detailed placement with `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed database |
| `make flow` | synthesis through detailed placement in `build/flow`, then the floorplan and scan check |
| `make final`, `make clock_check` | the flow to GDS, and the clock-tree check on its database (clk_mod insertion and skew, and the slew at every clock-tree pin at ss, tt and ff in both modes) |
| `make signoff` | the flow to GDS, the sign-off run in both modes (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), then clock_check, check_final, scan_sim, xstate_sim, restart_sim, views, abstract_check, xstate_gate and restart_gate; it fails if any step fails |
| `make check_final` | the floorplan, utilization, layer and scan targets on the final layout |
| `make restart_sim` | the 200-event stop and restart simulation of the RTL (Icarus, four-state, with the reference model replayed on Verilator), report in `build/flow/restart_sim`; `scripts/restart_sim.sh OUT [--netlist FILE] +seed=N +events=N` runs other draws |
| `make restart_gate`, `make xstate_gate` | the same simulations on a netlist (`NETLIST=`, by default the hand-off netlist), the stop and restart draw cut to 50 events |
| `make views`, `make abstract_check` | the hand-off views, and the timing models against the flat routed block |
| `make pin_table` | doc/pin_table.rst from the hand-off LEF |
| `make scan_sim` | the scan shift simulation of the placed netlist |
| `make xstate_sim` | the four-state simulation of the RTL after por_n |
| `make placed_timing`, `make picture`, `make outline` | the run records' timing report, layout picture and outline derivation |

`build/` holds every generated file. Make it a link to a cache folder if you like; it is never committed.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock gate, clock mux and synchronizer wrappers |
| `model/` | reference model, halfband coefficient generator, SRAM simulation model |
| `tb/` | self-checking top-level testbench |
| `tests/` | scan shift, four-state, and stop and restart simulations |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS configuration and the Tcl hooks by stage |
| `scripts/` | floorplan and clock-tree checks, view checks and abstract comparison, SRAM run-time views, record scripts |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | run table and records |

Run 9: sign-off of release 1.0
==============================

A clean clone of commit 24bcf5c was built with ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` in an empty
build folder, next to the locked limits with the die-area goal. Against run 8 the only change to the build is the
pin buffer in front of every SRAM input reached from more than 250 um (b4f6b87). The flow is deterministic up to
routing, so the clock tree database (4_cts.odb) and the scan chains are byte for byte those of run 8. runs/signoff.csv
was written by this run. The whole target took about 75 minutes on 10 threads, part of it beside another run.

.. image:: run09_routed.png
   :width: 640

Sign-off
--------

::

    long nets into SRAM inputs: 184 pin buffers, 154 drivers made buf_16
    PASS  crossings    10 of 10 items passed, 36 s
    PASS  electrical   19 of 19 items passed, 217 s
    PASS  slack        45 of 45 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 294 s
    PASS  drc          3 of 3 items passed, 720 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kennet_dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst SRAM input slew is 0.559 ns at u_delay0 addr0[0] (limit 0.75 ns), where run 8 had 0.783 ns at u_table3
addr0[4]. The die area is 3,029,823 um2 against the goal of at most 3,030,000 um2.

The release bars were then run on this build from commit e4d55ff, which holds this run's runs/signoff.csv:
``signoff run signoff/kennet_dbe.toml -D work=<run 9 build>/flow --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kennet_dbe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

Every own check of ``make signoff`` passed, and make exited 0.

::

    clock tree check: pass
    pass  utilization                  50.24% (cells 312403, taps 28465, macros 1144275 um2 over 2956013 um2), target 48%, band 47 to 58%
    scan shift: pass, 8 chains
    XSTATE PASS: 1491 samples of the control outputs, none unknown
    restart latency over 153 restarts: min 79.20, mean 80.01, max 80.79 clk_mod cycles (largest whole count 81, bound 96)
    outputs compared with the model 2536 in 167 restarts (halfband 47 taps), 0 mismatches
    RESTART PASS
    abstract check func ss: pass
    abstract check func ff: pass
    abstract check shift ss: pass
    abstract check shift ff: pass
    XSTATE PASS: 1499 samples of the control outputs, none unknown

The stop and restart simulation ran on the RTL with 200 events (restart_sim) and on the hand-off netlist with 50
(restart_gate). Their figures are in the README.

Figures
-------

Setup is the worst of the register, output and latch rows, as sign-off's setup figure. Hold is the hold rows alone;
sign-off's hold figure also takes removal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6, ss / tt / ff
     - Run 9, ss / tt / ff
   * - setup, func
     - +0.730 / +3.411 / +3.946 ns
     - +0.993 / +3.614 / +4.363 ns
   * - setup, shift
     - +2.029 / +3.411 / +3.946 ns
     - +3.236 / +4.033 / +4.365 ns
   * - hold, func
     - +0.427 / +0.189 / +0.092 ns
     - +0.558 / +0.218 / +0.093 ns
   * - hold, shift
     - +0.410 / +0.125 / +0.043 ns
     - +0.558 / +0.218 / +0.093 ns
   * - recovery, func
     - +6.079 / +8.829 / +9.945 ns
     - +5.958 / +8.761 / +9.911 ns
   * - recovery, shift
     - +11.740 / +12.061 / +12.200 ns
     - +11.408 / +11.871 / +12.078 ns
   * - removal, func (shift has none)
     - +0.322 / +0.170 / +0.105 ns
     - +0.173 / +0.140 / +0.083 ns
   * - clk_mod insertion
     - 2.920 / 1.637 / 1.102 ns
     - 2.984 / 1.676 / 1.122 ns
   * - clk_mod skew
     - 0.405 / 0.234 / 0.184 ns
     - 0.361 / 0.229 / 0.161 ns
   * - worst clock-path slew, clk_mod (func)
     - 0.656 / 0.421 / 0.291 ns
     - 0.394 / 0.263 / 0.190 ns
   * - worst clock-path slew, clk_out
     - 0.224 / 0.142 / 0.104 ns
     - 0.230 / 0.146 / 0.107 ns
   * - worst clock-path slew, clk_reg
     - 0.377 / 0.249 / 0.179 ns
     - 0.356 / 0.228 / 0.172 ns
   * - worst clock-path slew, clk_aon
     - 0.232 / 0.143 / 0.106 ns
     - 0.217 / 0.131 / 0.097 ns
   * - worst clock-path slew, scan_clk (shift)
     - 0.656 / 0.421 / 0.291 ns
     - 0.394 / 0.263 / 0.190 ns
   * - antenna diodes on clock nets
     - 120 on 20 nets
     - 24 on 20 nets
   * - IR drop (estimate, 3 mW per SRAM)
     - 0.24% (4.36 mV)
     - 0.25% (4.52 mV)
   * - power (estimate)
     - 87.0 mW
     - 87.7 mW
   * - cells, synthesized / placed
     - 27,714 / 34,172
     - 27,869 / 34,453
   * - utilization, routed
     - 50.04%
     - 50.24%

Run 6's clock-path slews and tt figures were read by the clock check of this commit on run 6's final database. The worst shift-mode hold at ff is now a functional path shared with the func mode
(u_linearize.g_lane[2].u_loop.level_addr[7]), no longer a synchronizer input. The removal margin fell by 0.02 to 0.15
ns at the regional reset synchronizers and stays positive at every corner.

Not checked
-----------

DRC and LVS treat the SRAMs as black boxes, and DRC did not check density. Equivalence was checked with scan_en = 0
only. The tt timing models are written but not compared with the block.

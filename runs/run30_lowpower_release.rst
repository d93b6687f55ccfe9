Run 30: release 3.0, the low-power 80 MHz build
===============================================

.. image:: run30_lowpower.png
   :width: 480

Run 30 was a clean clone of b75fc09 next to the locked limits, with an empty build folder under /var/cache, in which
``make lowpower_signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` ran the whole build. Against run 28 it moves each
register group's gate to the middle of its registers after global placement and keeps 0.25 ns in hand in the hold
repair after the clock tree. Part of it ran beside CI and the rebuild of the earlier releases (run 31). ``make
lowpower_signoff`` ended without error after 60 minutes.

From 9a81187, which holds run 30's rows of runs/signoff.csv, the release run ``signoff run
signoff/kennet_dbe-low_power.toml -D home=build/lowpower --release`` on the same build passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kennet_dbe-low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its report.json reads release true.

Sign-off on ``signoff/kennet_dbe-low_power.toml``::

    PASS  electrical   19 of 19 items passed, 242 s
    PASS  slack        45 of 45 items passed, 242 s
    PASS  clocks       16 of 16 items passed, 285 s
    PASS  power        6 of 6 items passed, 332 s
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kennet_dbe-low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: power_mw 78.489 against the goal of 78.9, setup slack +0.773 ns, hold slack +0.033 ns. The power check
annotated 100% of the pins from the workload at 12.5 ns.

The clock tree put the latest tap at 3.040 ns before balancing in the placement estimate, and the leaf balancing
gave 165 early leaves 43 clkbuf_8, 29 clkbuf_4 and 2 clkdlybuf4s25_1 (91 kept their clkbuf_16). All 167 register
group gates were moved to the middle of their registers. The router's antenna rounds left no violation, so the
antenna stage had nothing to do.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check
     - pass: clk_mod insertion 3.058 / 1.689 / 1.128 ns and skew 0.509 / 0.306 / 0.210 ns at ss / tt / ff;
       clock-path slew at ss clk_mod 0.366, clk_reg 0.311, clk_out 0.139, clk_aon 0.201 ns
   * - final-layout check
     - pass: 50.57% utilization (band 47.8 to 58%)
   * - views
     - pass
   * - abstract comparison
     - pass: largest difference 0.091 ns against 0.10 ns
   * - scan shift with the capture step
     - pass: 8 chains of 514 or 515 flops; 167 gates (117 closed, 50 open), 1,257 flops, D differed from Q on 446
       flops behind closed gates and 177 behind open gates
   * - four-state, RTL and netlist
     - pass: 1,491 and 1,499 samples, none unknown
   * - stop and restart, RTL
     - pass: 167 restarts, 2,536 outputs equal to the model; first out_valid 79.73 to 82.60 cycles after restart
   * - stop and restart, netlist
     - pass: 44 restarts, 646 outputs equal to the model (11 restarts with 77 outputs left out, their gain at
       the release not known); restart latency 79.29 to 80.74 cycles over 39 restarts (bound 96)
   * - overrun unit bench
     - pass: 288 checks; its clear-wins copy fails as intended (12 of 288)

Five worst setup paths at ss, func
----------------------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Unit
   * - +0.773 ns
     - u_lms.lfsr[1] to mod_dither[1] (output budget)
     - LMS engine
   * - +1.106 ns
     - u_lms.latency_held[0] to u_lms.accumulator[12]
     - LMS engine
   * - +1.113 ns
     - u_lms.latency_held[0] to u_lms.accumulator[23]
     - LMS engine
   * - +1.114 ns
     - u_lms.latency_held[0] to u_lms.accumulator[22]
     - LMS engine
   * - +1.125 ns
     - u_lms.latency_held[0] to u_lms.accumulator[18]
     - LMS engine

Power against release 1.2
-------------------------

.. list-table:: By class, sign-off's groups and scripts/power_breakdown.py
   :header-rows: 1

   * - mW
     - Run 14
     - Run 30
   * - total
     - 87.69
     - 78.49
   * - macros, with 18 mW assumed
     - 36.35
     - 31.42
   * - clock tree (sign-off's clock group)
     - 14.00
     - 13.49
   * - registers
     - 20.87
     - 15.94
   * - combinational
     - 16.47
     - 17.65
   * - of which buffers, and the 174 clock gates
     - 7.89, 0.01
     - 9.09, 1.43
   * - internal / switching / leakage
     - 47.93 / 21.70 / 0.06
     - 38.97 / 21.47 / 0.06

.. list-table:: By unit, without the assumed 18 mW
   :header-rows: 1

   * - mW
     - Run 14
     - Run 30
   * - linearization (tables 12.23 and 7.29)
     - 19.80
     - 14.50
   * - clock tree buffers
     - 13.98
     - 12.06
   * - halfband
     - 12.66
     - 10.74
   * - LMS engine
     - 10.60
     - 11.01
   * - cancellation
     - 5.61
     - 5.72
   * - CIC
     - 2.12
     - 2.29
   * - capture, FIFO, bridge, registers, controller, ports
     - 4.91
     - 4.17

Worst slack, ss / tt / ff: setup func +0.773 / +3.105 / +3.759 ns and shift +1.410 / +3.105 / +3.759 ns (the worst of
the setup and output budget items); hold func +0.327 / +0.068 / +0.033 ns (mod_code[8] into the capture at ff) and
shift +0.725 / +0.351 / +0.203 ns; recovery func +6.303 / +8.956 / +10.025 ns (the cancellation's region reset) and
shift +12.209 / +12.315 / +12.365 ns; removal func +0.668 / +0.353 / +0.212 ns (the output FIFO's read reset into
read_pointer[0] at ff). Register clock-pin slew at tt 139.8 ps. IR drop 0.239% (4.30 mV), DRC 0, LVS clean with the
SRAMs as black boxes. 27,758 cells synthesized, 36,907 placed; 47.73% at the floorplan, 50.57% routed.

The hold at ff keeps 33 ps beyond the 50 ps of hold uncertainty, on the modulator inputs. Power keeps 0.41 mW under
the goal; the hold margin's buffers took 1.20 mW of what the changes saved.

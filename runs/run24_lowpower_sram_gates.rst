Run 24: the low-power build with the SRAM port gates alone
==========================================================

Run 24 built the low-power build's first source copy, with only patches 01 to 03 (REVISION 0x0300, the port 0
clock gate in the SRAM wrapper and the SRAM model's checks for a gated clk0) and the flow patch of that day, from
synthesis to GDS in build/lowpower at NUM_CORES 6 to 10. It was a trial of the largest method of the budget and of
the flow's handling of gates at the leaf position, not a release. Global routing used the layer values of run 23
and power recovery. Sign-off ran its power and timing groups only::

    make lowpower_final
    signoff run signoff/kennet_dbe-low_power.toml --only power,timing -j 6 --out build/signoff/lp-trial1

The first placement put each SRAM port gate in the band near its enable logic. The gate of the north delay line
then drove about 500 um to its macro, and its tap became the latest at 3.125 ns in the placement estimate (release
1.2: 3.006 ns), so every other tap took delay cells to match. The gates now go beside their macros' clk0 pins after
global placement, and the latest tap came down to 2.917 ns.

Power and timing (sign-off, func at each corner)::

    PASS  power        6 of 6 items passed, 147 s
    figures: power_mw=82.859 period_ns=12.5 setup_slack_ns=0.50404 hold_slack_ns=0.039838

.. list-table::
   :header-rows: 1

   * - Figure, mW
     - Run 14 (release 1.2)
     - Run 24
   * - total
     - 87.69
     - 82.86
   * - macros (with 18 mW assumed)
     - 36.35
     - 31.42
   * - clock tree
     - 14.00
     - 14.02
   * - registers
     - 20.87
     - 20.69
   * - combinational
     - 16.47
     - 16.74

The six port gates saved 4.93 mW of macro clock power against 4.9 mW estimated. Worst slack in func: setup
+0.504 ns at ss (the halfband's phase into partial_carry), hold +0.040 ns at ff (mod_code[4] into the capture),
removal +0.102 ns at ff, recovery +6.155 ns at ss. The electrical, clock, layout and deck checks were not run on this
trial.

Run 2: placement on the designed floorplan
==========================================

Commit 3658303 was taken through synthesis, floorplan, power grid, scan replacement, global placement, scan
stitching and detailed placement with ``make flow NUM_CORES=4`` (about 6 minutes), then ``make placed_timing``,
``make picture`` and the early sign-off on the placed database.

.. image:: run02_placed.png
   :width: 640

Macros are grey, flip-flops green, other cells blue, pins black.

Floorplan
---------

The outline follows from the first placement's contents at 48% (``make outline``): standard cells after scan
replacement, the taps at their density in the rows outside the macros and halos, and the macros. The core is 1,990.42
x 1,485.12 um (1.34:1), the die 2,010.66 x 1,506.88 um with a 10 um margin.

::

    pass  utilization                  49.02% (cells 276401, taps 28465, macros 1144275 um2 over 2956013 um2), target 48%, band 47 to 50%
    pass  macro u_table0               u_linearize.u_table0.u_macro at (70.38, 72.50) MX LOCKED, column 1 starts at 70.12, south row 61.62 um from its core edge, planned MX
    pass  pin sides                    169 of 169 on their edge (south from x = 1669.80)
    pass  signals up to met4           0 pins and 0 signal nets above met4
    pass  scan chains                  4328 of 4328 scan inputs connected
    check_floorplan: all passed

Placement adds port and repair buffers and the scan-enable tree, one point of utilization over the 48.02% of the
floorplan. The south row stands 61.6 um from its core edge, not 60, because each macro's top edge is put 0.8 um above
a 6.9 um grid line, which routes cleanly on sky130hd.

Scan
----

Eight chains of 541 flops each. Chains 1 to 6 hold gated clk_mod flops only. Chain 0 changes from clk_mod_free to
clk_mod through one lockup latch, and chain 7 crosses clk_mod, clk_reg, clk_aon and clk_out through three. No chain
ends on a synchronizer's first stage.

Timing
------

::

    worst slack max 1.43
    tns max 0.00
    u_halfband.g_slot[2].g_row[0].first_term[22]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.45   10.02    1.43 (MET)

The worst paths run from the halfband's phase flop, which selects between the two halves of each odd group's sum,
through the shared pre-adders and the first compression row, about 15 cells deep. The worst hold slack at the fast
corner is +0.01 ns, on the recovery of the aon soft-reset pulse flops with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 2
   * - worst setup slack, ss, ideal clocks
     - -0.625 ns or better
     - +1.43 ns
   * - total negative slack
     -
     - 0.00 ns
   * - utilization at the floorplan
     - 48%
     - 48.02%
   * - aspect ratio
     - at most 1.5:1
     - 1.34:1

Early sign-off
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  sdc          23 of 23 items passed, 17 s
    PASS  constrained  19 of 19 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 18 s
    PASS  placement    2 of 2 items passed, 29 s
    SIGNOFF PARTIAL kennet_dbe (not signed off): 5 passed

Not checked in this run: clock trees, routing, extracted parasitics, the shift mode's timing with propagated
clocks, and the SRAMs' 0.04 ns input slew limit, which the flow's copy of their Liberty leaves out (the SDC holds the
whole design to 0.75 ns instead).

The floorplan check was seen to fail on bad inputs: with u_table0 turned to R0 in a copy of the placed database it
printed ``FAIL macro u_table0 ... R0 LOCKED ... planned MX`` and exited 1, and with ``MAX_ROUTING_LAYER = met5`` in
a copy of the settings it printed ``FAIL routing layer setting MAX_ROUTING_LAYER met5, target met4``.

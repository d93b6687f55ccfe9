Run 15: 90 MHz grade, timing budget through global routing
===========================================================

Run 15 took release 1.2's function at 11.11 ns through synthesis, placement, the clock trees and global routing, in
the grade's build folder at ``NUM_CORES=10`` (``make grade90_grt``), from the working tree that landed in 5f2be67
before the spare groups' supply fix. Its purpose was the budget: which paths fail at 11.11 ns once the clocks are
propagated, with scan flops, clock gates, OCV and uncertainty in, and what each needs.

Synthesis gave 27,670 cells by its report (27,664 by sign-off's count in run 16). ABC's area script ignores the
delay target (``-D 11110``), so the netlist is release 1.2's resynthesized netlist, apart from REVISION's tie cells.
The cells after scan replacement, the taps and the macros fill 48.02% of the core at the floorplan; the 38 spare
groups (380 cells, 3,090 um2) add 0.10 points after global placement, and placement ended at 49.21%. Global routing
closed with no overflow.

Budget
------

The flow repairs against both corners with test_mode and scan_en free. Its setup slack after the clock tree was
-0.52 ns before repair and 0.00 after; at global routing it read -1.278 ns before the stage's repair and -0.205 ns
after. ``grade90/budget.tcl`` reads the routed-globally database as sign-off does, at ss alone, with the grade's
functional constraints (case analysis on), propagated clocks and global-route parasitics::

    worst setup slack -0.087 ns, total -0.464 ns
    failing endpoints by unit (count, worst slack, worst endpoint)
      u_halfband        13   -0.087  u_halfband.partial_sum[20]$_DFF_PN0_/D
      u_crc              1   -0.006  u_crc.u_standby_sync.q$_DFF_PN1_/SCD
      u_lms              1   -0.001  u_lms.accumulator[20]$_DFF_PN0_/D

Global-route parasitics are pessimistic on this design. The same script on release 1.0's own global-route database
at 12.5 ns reads +0.019 ns at ``u_lms.accumulator[20]``, where run 9's sign-off of the routed and extracted layout
read +0.993 ns at the same endpoint. The budget above therefore points to about +0.9 ns at sign-off, which run 16
measured (+0.61 ns on the halfband, +0.35 ns on the LMS accumulator).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Group
     - Cause
     - Fix
   * - halfband partial sums (13)
     - ``u_halfband.phase`` selects every coefficient row. Its flop (clock-to-output 1.05 ns under load) and three
       buffer levels (1.5 ns) reach the row muxes 2.5 ns after the clock, ahead of 26 cells of row mux and compressor
       tree; the capture flops see the clock 0.29 ns before the phase flop.
     - Physical: the flow's repair at global routing took the worst slack from -1.28 ns to -0.21 ns in its own
       view (-0.09 ns in this one), and extraction adds about 0.9 ns. A duplicated phase flop per slot was
       held back as the RTL fix, to be used only if sign-off failed.
   * - LMS accumulator (1)
     - The 24-bit accumulator's adder path from ``u_lms.latency_held`` or ``u_lms.regressor_word``, about 35 cells.
     - Physical, as above.
   * - scan_in[0] to the head of chain 0 (1)
     - The functional budget of 5 ns on clk_mod against the port's wire and buffers to ``u_crc.u_standby_sync.q``.
     - Physical, as above; the route and its buffers are repaired with the rest.

None of these paths reaches a macro pin, and the halfband and LMS logic sit east of the tables as the floorplan
plans, so the macro plan was kept. No RTL change was made.

Other findings
--------------

The floorplan check failed its supply-pin item on the placed database (1,432 unconnected pins): the flow's
``global_connect`` passes over dont_touch cells, which were the spare gates and tie cells and REVISION's 16 tie cells.
The spare step now releases them while the supply pins are joined. The check's scan item counted the 38 spare flops
as flops without a scan input; the grade lists them.

The worst register clock-pin slew at tt on the global-route database was 129 ps (``u_halfband.history[615]``),
where release 1.0's global-route database read 166 ps (``u_crc.u_out_reset.stage1``).

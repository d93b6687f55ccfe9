Run 8: sign-off with the clock-path slew limit, failed on one SRAM input
=========================================================================

A clean clone of commit 7bbf2cf was built with ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in an empty
build folder, next to the locked limits, which now carry the die-area goal. Against run 6 it has the RTL's keep
attributes on the crossing registers, the scan chains ending on clk_mod, the 0.5 ns clock-path limit with the
repeated trunks and the balancing of run 7, the shift-mode hold margin of 0.16 ns, and the new tests. It ended in
SIGNOFF FAIL on one check, so record wrote nothing.

Failure
-------

::

    FAIL  electrical   17 of 19 items passed, 294 s
        fail slew/func/ss_100C_1v60: 1 pins over; worst u_linearize.u_table3.u_macro/addr0[4] 0.7829 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: 1 pins over; worst u_linearize.u_table3.u_macro/addr0[4] 0.7829 ns (at most 0.75)
    SIGNOFF FAIL kennet_dbe (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The net runs 991 um from place5596, a buf_12 at (1020.7, 587.5), to the port 0 address of the north-east table SRAM,
and carries 58 antenna diodes. The rule of run 6 made a buffer weaker than buf_12 into a buf_16 when it drove an
SRAM input from more than 250 um, so this driver was left as it was, and the router's antenna loop (5, 3, 1 and 0
violations) hung the diodes on the SRAM pin, whose gate area in the flow's LEF copy is 0.06 um2. The same cause
failed run 5 on u_table3 addr1[5].

Fix: every SRAM input reached from more than 250 um takes a buf_8 beside its pin before detailed routing, so that the
long wire ends on the buffer's input and the pin keeps a net of a few tens of um (b4f6b87). On this run's global
routes the hook placed 184 such buffers, each within 31 um of its pin, with 154 drivers made buf_16. Run 9 builds it.

Everything else passed, crossings included, with entries that name only RTL registers::

    PASS  crossings    10 of 10 items passed, 114 s
    PASS  slack        45 of 45 items passed, 295 s
    PASS  clocks       16 of 16 items passed, 431 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=27869 die_area_um2=3.0298e+06 ... setup_slack_ns=0.9924 hold_slack_ns=0.085908 ...

The own checks of ``make signoff`` ran on this layout too. scripts/clock_tree_check.tcl passed at ss, tt and ff in
both modes::

    pass  ss  func   clk_mod insertion              2.985 ns at u_lms.address7[18]$_DFF_P_/CLK, limit 3.50 ns (late derate, port and root gate included)
    pass  ss  func   clk_mod skew                   0.362 ns, from 2.623 ns at u_halfband.partial_carry[7]$_DFF_PN0_/CLK, limit 0.60 ns
    pass  ss  func   clk_mod clock slew             0 of 5031 tree pins over 0.500 ns, worst 0.393 ns at clk_mod_tap_17/A

Every other own check passed on this layout: check_final (utilization 50.15%), scan_sim (8 chains), xstate_sim,
restart_sim (153 restarts measured at 79.20 to 80.79 cycles, 2,536 outputs compared with the model, no mismatch),
views, abstract_check (every port group within 0.10 ns in both modes at ss and ff, the largest difference 0.090 ns
on out_data[1] setup at func ss), xstate_gate (1,499 samples, none unknown) and restart_gate on the hand-off netlist (50
events, 39 restarts measured at 79.29 to 80.74 cycles, 646 outputs compared with the model, no mismatch).

The clock nets carry 24 antenna diodes on 20 nets, against 120 on 20 nets in run 6, at most three on one net.

Figures
-------

Worst slack by kind, from the sign-off run's sta.tsv of each mode and corner (hold rows alone), against run 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6, ss / tt / ff
     - Run 8, ss / tt / ff
   * - setup, func
     - +0.730 / +3.411 / +3.946 ns
     - +0.992 / +3.623 / +4.366 ns
   * - setup, shift
     - +2.029 / +3.411 / +3.946 ns
     - +3.260 / +4.054 / +4.377 ns
   * - hold, func
     - +0.427 / +0.189 / +0.092 ns
     - +0.475 / +0.216 / +0.091 ns
   * - hold, shift
     - +0.410 / +0.125 / +0.043 ns
     - +0.475 / +0.216 / +0.091 ns
   * - recovery, func
     - +6.079 / +8.829 / +9.945 ns
     - +5.970 / +8.767 / +9.914 ns
   * - recovery, shift
     - +11.740 / +12.061 / +12.200 ns
     - +11.393 / +11.859 / +12.071 ns
   * - removal, func
     - +0.322 / +0.170 / +0.105 ns
     - +0.182 / +0.144 / +0.086 ns
   * - clk_mod insertion, ss / ff
     - 2.920 / 1.102 ns
     - 2.985 / 1.122 ns
   * - clk_mod skew, ss / ff
     - 0.405 / 0.184 ns
     - 0.362 / 0.159 ns
   * - worst clk_mod tree pin, ss / tt / ff
     - 0.656 / 0.421 / 0.291 ns
     - 0.393 / 0.257 / 0.185 ns
   * - cells synthesized
     - 27,714
     - 27,869
   * - utilization, final
     - 50.04%
     - 50.15%

Shift-mode hold at ff rose from +0.043 to +0.091 ns. The worst shift-mode hold endpoint is now a functional path
shared with the func mode, not a synchronizer input.

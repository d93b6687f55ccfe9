Run 5: full sign-off of the RTL freeze candidate
================================================

A clean clone of commit 0924b36 (RTL of 228843b, the delay-line fix) was built with ``make signoff NUM_CORES=6
SIGNOFF_FLAGS=--record`` in an empty build folder, next to the locked limits, so lock applied. The flow and every
own check ran, and the sign-off run failed two checks. Its runs/signoff.csv was not kept.

.. image:: run05_routed.png
   :width: 640

Failures
--------

::

    FAIL  crossings    9 of 11 items passed
        fail unlisted/func: 2 crossings with no [[crossing]] entry: u_out_fifo.out_data[9] (clk_out) to scan_out[7]
             (clk_mod), u_out_fifo.write_pointer[3] (clk_mod) to u_out_fifo.u_write_gray_sync.stage1[3] (clk_out)
        fail other/u_out_fifo.out_data[15]: u_out_fifo.out_data[15], scan_out: matches no crossing
    FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 1 pins over; worst u_linearize.u_table3.u_macro/addr1[5] 0.9035 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: 1 pins over; worst u_linearize.u_table3.u_macro/addr1[5] 0.9035 ns (at most 0.75)

Both come from the changed netlist, not from the checks. The top bit of a Gray pointer equals the top bit of the
binary pointer, so synthesis keeps one flop for the two. In run 4 the flop kept the name write_gray[3], and in this
netlist write_pointer[3]. The chain end on clk_out is a placement outcome, and it moved from out_data[15] to
out_data[9]. The crossing entries now name this netlist's registers. They were checked with ``signoff run --only
crossings`` on this run's layout (11 of 11 items pass).

The slew failure is on one net from a buf_4 at y = 571 um to the port 1 address of the north-east table SRAM. After
the slew repair before detailed routing, the router's antenna loop found one violation on it three times running
and added 11 diodes each time (44 in all). The net then carried 0.155 pF, and the pin saw 0.90 ns at ss. The second
worst pin was 0.67 ns. Repairing slew again after the antenna loop was tried (a post-route hook with the global
route estimate), and it stopped with ``RSZ-0074 Failed to build tree from global routes``, because the antenna loop
leaves the global routes stale. The fix is made before detailed routing instead. Every buffer that drives an SRAM
input from more than 250 um away becomes a buf_16 (133 buffers in run 6, after the slew repair that comes first). Nets
driven by a buf_12 or buf_16 into the same macros carried up to 55 diodes in this run and stayed under 0.67 ns.

Figures
-------

Worst slack by kind, from the sign-off run's timing reports (sta.tsv of each mode and corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - setup, func
     - +0.673 ns
     - +3.416 ns
     - +3.949 ns
   * - hold, func
     - +0.433 ns
     - +0.191 ns
     - +0.093 ns
   * - recovery, func
     - +6.070 ns
     - +8.824 ns
     - +9.942 ns
   * - removal, func
     - +0.324 ns
     - +0.171 ns
     - +0.106 ns
   * - setup, shift
     - +2.038 ns
     - +3.416 ns
     - +3.949 ns
   * - hold, shift
     - +0.416 ns
     - +0.128 ns
     - +0.045 ns
   * - recovery, shift
     - +11.733 ns
     - +12.057 ns
     - +12.198 ns

The shift mode has no removal rows. Other figures: 27,714 cells synthesized, 34,186 placed, utilization 49.97%,
wire length 1.39 m, 220,492 vias, DRC 0, LVS clean (the SRAMs as black boxes), IR drop 0.24% (4.33 mV), power
86.6 mW on the workload. Hold here is the worst of the hold rows alone. The sign-off figure hold_slack also takes
the removal rows, and the run 4 record's func hold row gave that figure, which equals its removal row.

Own checks
----------

All passed in this run. clock_check gave clk_mod insertion 2.917 ns (ss) and 1.101 ns (ff) and skew 0.416 ns (ss)
and 0.188 ns (ff). check_final gave 49.97% and 1.340:1, and scan_sim passed 8 chains, xstate_sim 1,491 samples with
none unknown, restart_sim passed (the simulation before early requests were added) and views passed.

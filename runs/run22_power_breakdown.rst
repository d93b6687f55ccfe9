Run 22: power breakdown of release 1.2
======================================

Run 22 broke down release 1.2's 87.7 mW on run 14's final database and sign-off output, before any change for the
low-power build. Nothing was built. Two scripts read what run 14 had written::

    python3 scripts/power_breakdown.py build/signoff/kennet_dbe-eco2/power/instances.tsv \
        build/eco2/views/kennet_dbe.v runs/run22_power_breakdown.tsv
    python3 scripts/hold_share.py build/eco2/src OUT_DIR \
        --instances build/signoff/kennet_dbe-eco2/power/instances.tsv

The first sums sign-off's power of every instance (the workload at tt, extracted parasitics) by unit and by cell
class. A combinational cell is counted with the nearest register or SRAM that it feeds. The second runs the locked
bench's workload on release 1.2's RTL with Verilator, dumps every register, and counts for each register group the
share of clk_mod edges at which it keeps its value, over the run with both adapt bits set (9,577 edges). Both fail
on an input they cannot read; each was run once on a cut or empty input to see it fail.

Sign-off's own figures (run 14): 87.69 mW in all, 36.35 mW of macros (18.35 mW of Liberty clock power and 6 x 3 mW
assumed), 14.00 mW of clock tree, 20.87 mW of registers, 16.47 mW of combinational cells and 0.06 mW of leakage.

.. list-table:: By class (runs/run22_power_breakdown.tsv)
   :header-rows: 1

   * - Class
     - Cells
     - Internal, mW
     - Switching, mW
     - Total, mW
   * - registers
     - 4,378
     - 18.10
     - 2.77
     - 20.87
   * - SRAMs (Liberty only)
     - 6
     - 18.26
     - 0.04
     - 18.35
   * - clock tree
     - 506
     - 5.94
     - 8.05
     - 13.98
   * - combinational logic
     - 23,302
     - 3.05
     - 5.53
     - 8.58
   * - buffers
     - 4,664
     - 2.58
     - 5.32
     - 7.89

.. list-table:: By unit, without the assumed 18 mW
   :header-rows: 1

   * - Unit
     - mW
     - Largest part
   * - linearization
     - 19.80
     - four tables, 12.23
   * - clock tree
     - 13.98
     - 278 leaf buffers, 7.85
   * - halfband
     - 12.66
     - registers, 6.79
   * - LMS engine
     - 10.60
     - two delay lines, 6.13
   * - cancellation
     - 5.61
     - registers, 2.88
   * - CIC
     - 2.12
     - registers, 1.32
   * - ports, capture, FIFO, bridge, registers, controller
     - 4.91
     -

The workload enables each table's port 0 in 19% of the cycles (csb0 high 81% of the time in run 14's activity),
and every other macro port in every cycle. The hold shares (runs/run22_hold_share.tsv) put 3,342 of 4,380 RTL
flops in groups that change in more than 90% of the edges, 598 in groups that hold in about half (the output FIFO's
words, the update loops' sum stage, the halfband's final add), and 422 in groups that hold in at least 90% (mostly
clk_reg and bridge registers, the held settings and the gain). The halfband history alone is 1,012 flops that change
at almost every edge (5.08 mW of flop power).

These figures set the budget in the specification's section on the low-power build. The combinational attribution
is by the nearest register fed, so a cell that feeds two units is counted once. The hold shares come from one seed
and a zero-delay RTL run.

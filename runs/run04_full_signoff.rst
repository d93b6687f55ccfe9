Run 4: crossings listed, full sign-off from a clean checkout
============================================================

A clean clone of commit a235294 was built with ``make signoff NUM_CORES=6 SIGNOFF_FLAGS=--record`` in an empty
build folder: synthesis to GDS, the sign-off run in both modes, then clock_check, check_final, scan_sim and
xstate_sim. It took 60 minutes. The flow scripts are those of 6e79810, which repair hold in shift mode and the
clock-tree slew after antenna repair, and the [[crossing]] entries of 1e88da0 were added to the sign-off
configuration. runs/signoff.csv was written by this run.

.. image:: run04_routed.png
   :width: 640

Sign-off
--------

28 checks passed. The only failure was record, for the pending row left from run 3, with nothing failing under it
(``nothing fails under the pending row kennet_dbe:record: remove the row``). That row is removed and the run's
figures are in runs/signoff.csv. lock, frozen, rebuilt, levels and faults were not applicable in the clone, which has
no locked copy beside it.

::

    PASS  crossings    11 of 11 items passed, 167 s
    PASS  slack        45 of 45 items passed, 362 s
    PASS  electrical   19 of 19 items passed, 361 s
    PASS  drc          3 of 3 items passed, 914 s
    PASS  lvs          10 of 10 items passed, 595 s
    PASS  ir           2 of 2 items passed, 620 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - setup slack, func
     - +0.754 ns
     - +3.473 ns
     - +3.979 ns
   * - hold slack, func
     - +0.172 ns
     - +0.101 ns
     - +0.055 ns
   * - setup slack, shift
     - +2.146 ns
     - +3.473 ns
     - +3.979 ns
   * - hold slack, shift
     - +0.421 ns
     - +0.174 ns
     - +0.084 ns
   * - recovery, func
     - +6.507 ns
     - +9.040 ns
     - +10.084 ns
   * - removal, func
     - +0.172 ns
     - +0.101 ns
     - +0.055 ns
   * - recovery, shift
     - +11.285 ns
     - +11.830 ns
     - +12.058 ns

Recovery and removal are the worst slack over the sign-off timing report's recovery and removal rows of each mode
and corner. The shift mode has no removal row. The func hold row above is the sign-off figure hold_slack, which
takes the removal rows too. The hold rows alone give +0.421 ns (ss), +0.174 ns (tt) and +0.084 ns (ff), read again
from this run's sta.tsv files for the run 5 record. Other figures: 27,528 cells synthesized, 33,497 placed, utilization
49.90%, wire length 1.39 m, 217,942 vias, DRC 0, LVS clean (the SRAMs as black boxes), IR drop 0.24% (4.34 mV),
power 86.6 mW on the workload (estimates, resting on the SRAMs' typical view and 3 mW each).

Own checks
----------

From the same make signoff run::

    pass  ss  func   clk_mod insertion              2.925 ns at u_linearize.g_lane[0].u_loop.read_inc[30]$_DFF_P_/CLK, limit 3.50 ns
    pass  ss  func   clk_mod skew                   0.386 ns, from 2.540 ns at u_bridge.bridge_refused$_DFFE_PN0P_/CLK, limit 0.60 ns
    pass  ff  func   clk_mod insertion              1.114 ns at u_linearize.g_lane[0].u_loop.read_inc[30]$_DFF_P_/CLK, limit 3.50 ns
    pass  ff  func   clk_mod skew                   0.166 ns, from 0.947 ns at u_halfband.partial_carry[9]$_DFF_PN0_/CLK, limit 0.60 ns
    pass  utilization                  49.90% (...), target 48%, band 47 to 58%
    pass  aspect ratio                 1990.4 x 1485.1 um, 1.340:1, at most 1.5:1
    scan shift: pass, 8 chains
    XSTATE PASS: 1491 samples of the control outputs, none unknown

check_final was seen to fail on a copy of the final database with one signal net rerouted on met5.

RTL change after this run
-------------------------

The 200-event stop and restart simulation (``make restart_sim``), written after this run, found that the delay
lines were written at pointer 0 while the datapath reset was held after the gate opened, so a restart did not keep
their contents as the specification requires::

    failures 18, the first: group 0 edge: delay line 0 entry 0 changed

Commit 228843b writes the delay lines only from the first edge after the datapath release. With it the simulation
passes 200 restarts (restart latency 79.20 to 80.79 cycles, largest whole count 81) and with the old RTL it fails.
The full flow and sign-off of 228843b was started but did not finish in this session, so no layout figure of that
commit exists yet.

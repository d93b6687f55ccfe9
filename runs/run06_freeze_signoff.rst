Run 6: sign-off at the RTL freeze
=================================

A clean clone of commit 34887fe was built with ``make signoff NUM_CORES=6 SIGNOFF_FLAGS=--record`` in an empty
build folder, next to the locked limits. The RTL is that of 228843b, the freeze point. Against run 5 the flow makes
every buffer that drives an SRAM input from more than 250 um a buf_16 before detailed routing (133 buffers), the crossing entries
name the registers of this netlist, and the testbench and the stop and restart simulation are those of ec52d38.
runs/signoff.csv was written by this run. The whole target took about 70 minutes.

.. image:: run06_routed.png
   :width: 640

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    PASS  crossings    11 of 11 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS kennet_dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

frozen, rebuilt, levels and faults have nothing to judge (no [frozen] table, no rebuilt view, a flat design, no
fault list), and record only wrote runs/signoff.csv. With that file committed (4843aac), ``signoff run
signoff/kennet_dbe.toml -D work=<this run's build>/flow`` from the repository ended in ``SIGNOFF PASS kennet_dbe: 30
passed; not applicable: frozen, rebuilt, levels, faults``, with ``PASS  record  19 of 19 items passed``. The worst SRAM input slew is now 0.649 ns at
u_table3 addr0[7] (limit 0.75 ns), where run 5 had 0.90 ns at u_table3 addr1[5]. The router's antenna loop again
put 11 diodes on one net three times running (43 violations, then 1, 1 and 1), and with the stronger driver that
no longer breaks the slew limit.

Figures
-------

Worst slack by kind, from the sign-off run's sta.tsv of each mode and corner. Hold is the hold rows alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - setup, func
     - +0.730 ns
     - +3.411 ns
     - +3.946 ns
   * - hold, func
     - +0.427 ns
     - +0.189 ns
     - +0.092 ns
   * - recovery, func
     - +6.079 ns
     - +8.829 ns
     - +9.945 ns
   * - removal, func
     - +0.322 ns
     - +0.170 ns
     - +0.105 ns
   * - setup, shift
     - +2.029 ns
     - +3.411 ns
     - +3.946 ns
   * - hold, shift
     - +0.410 ns
     - +0.125 ns
     - +0.043 ns
   * - recovery, shift
     - +11.740 ns
     - +12.061 ns
     - +12.200 ns

The shift mode has no removal rows. The worst setup path at ss is the halfband's phase flop through the shared
pre-adders into u_halfband.partial_sum[10]. The worst hold at ff in shift mode is u_regs.u_count_sync.stage1[7],
a synchronizer input that shift mode times as a same-clock path.

Other figures: die 2,010.66 x 1,506.88 um, core 1,990.42 x 1,485.12 um, 27,714 cells synthesized, 34,172 placed,
utilization 50.04%, wire length 1.39 m, 220,851 vias, router violations 0, DRC 0, LVS clean (the SRAMs as black
boxes), IR drop 0.24% (4.36 mV), power 87.0 mW on the workload (IR drop and power rest on 3 mW per SRAM), 344
crossings. The bench ran 17 of 17, with lines 97.6%, branches 96.2% and mutants 96.7% (90% in control logic).

Own checks
----------

From the same make signoff run::

    pass  ss  func   clk_mod insertion 2.920 ns, skew 0.405 ns
    pass  ff  func   clk_mod insertion 1.102 ns, skew 0.184 ns
    pass  utilization                  50.04% (cells 306563, taps 28465, macros 1144275 um2 over 2956013 um2), target 48%, band 47 to 58%
    pass  aspect ratio                 1990.4 x 1485.1 um, 1.340:1, at most 1.5:1
    scan shift: pass, 8 chains
    XSTATE PASS: 1491 samples of the control outputs, none unknown
    early requests: 65 of 200 events, 0 of them with stby_ack still high at the rise
    restart latency over 135 restarts: min 79.20, mean 79.96, max 80.78 clk_mod cycles (largest whole count 81, bound 96)
    RESTART PASS

The restart simulation checked 731,730 output samples for unknown values and found none. Its 65 restarts that an
early request cut short have no latency figure. The clk_mod tree has no clock-path slew limit in the constraints;
the worst clock-path slew at ss is 0.656 ns, at an antenna diode on the tree.

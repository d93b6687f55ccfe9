Run 3: first routed layout and the first full sign-off
======================================================

The flow of commit 584a0a4 (RTL unchanged since 2de66be) was run from synthesis to GDS with ``make final
WORK_HOME=build/route/flow NUM_CORES=8``: clock trees with timing repair after the constraints were read against
them, global route with antenna repair, detailed route on met1 to met4, fill and stream. Then ``make clock_check``
and ``signoff run signoff/kennet_dbe.toml -D work=build/route/flow -j 8``, which took 13 minutes. The run was made
without ``--record``, so runs/signoff.csv is not written yet.

.. image:: run03_routed.png
   :width: 640

Routing
-------

Global route finished with no overflow on any layer (met1 to met4 at 7.6 to 17.2% usage, met5 unused by
signals), and detailed route with no violation::

    Total          1148302        196965           17.15%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Clock tree
----------

From scripts/clock_tree_check.tcl on the final database with extracted parasitics::

    pass  ss  func   clk_mod insertion              3.002 ns ..., limit 3.50 ns (late derate, port and root gate included)
    pass  ss  func   clk_mod skew                   0.472 ns, from 2.530 ns at u_linearize.u_table1.u_macro/clk1, limit 0.60 ns
    pass  ff  func   clk_mod insertion              1.120 ns ...
    pass  ff  func   clk_mod skew                   0.205 ns ...

The same script reports a failure on 201 drivers that its own parasitics reading left without parasitics, so its
figures are taken as measured on the annotated nets only. Sign-off's own parasitics check passed on every loaded
net.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, bench, gatesim, coverage, mutants
     - pass
   * - placement, macros, grid, routing, antenna, parasitics, corners, clocks, constrained, sdc, exceptions
     - pass
   * - power, ir, drc, lvs, goals
     - pass (power 86.4 mW on the workload; IR drop 0.24%, 4.3 mV, with the SRAMs' 3 mW each, an estimate)
   * - crossings
     - fail: 344 crossings have no [[crossing]] entry yet
   * - electrical
     - fail: 57 pins over the 0.75 ns slew limit (worst 0.846 ns, on antenna diodes of clk_mod tree nets), and
       scan_in[3] with no port buffer
   * - slack
     - fail: hold in shift mode, -0.393 ns at ss, -0.295 ns at tt, -0.233 ns at ff, 9 to 35 endpoints, worst
       u_bridge.bridge_ack to u_regs.u_ack_sync.stage1
   * - record
     - fail: runs/signoff.csv has no row yet

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - setup slack, func
     - +0.695 ns
     - +3.764 ns
     - +4.387 ns
   * - hold slack, func
     - +0.120 ns
     - +0.083 ns
     - +0.052 ns
   * - setup slack, shift
     - +3.212 ns
     - +4.053 ns
     - +4.387 ns
   * - hold slack, shift
     - -0.393 ns
     - -0.295 ns
     - -0.233 ns
   * - recovery, func
     - +6.385 ns
     - +8.984 ns
     - +10.053 ns
   * - removal, func
     - +0.120 ns
     - +0.083 ns
     - +0.052 ns
   * - recovery, shift
     - +11.299 ns
     - +11.833 ns
     - +12.066 ns

Other figures: 27,528 cells synthesized, 33,136 placed, utilization 49.8%, wire length 1.38 m, 216,212 vias, DRC 0,
LVS clean (the SRAMs as black boxes).

Causes and next fixes
---------------------

The three classes that cost most:

1. Crossings. The [[crossing]] entries (synchronizers, the Gray pointers of the FIFO and the standby counter, the
   bridge's held words and the quasi-static settings) are not written yet. The structures are in the RTL.
2. Hold in shift mode. In shift mode every domain runs on scan_clk, so the paths into the synchronizers' first
   stages, which have no hold check in functional mode, become same-clock paths with no hold repair. The flow's hold
   repair must see the shift mode too.
3. Slew on the clk_mod tree. Antenna repair put diodes on clock nets after the tree was built, and 57 pins exceed the
   0.75 ns limit. Antenna repair of clock nets must be followed by a slew repair, or the tree nets must be routed
   with the diodes in mind.

Not checked in this run: the 200-event stop and restart simulation (not written yet), and the clock-path slew
limit per corner and mode (the SDC sets no clock-path limit).

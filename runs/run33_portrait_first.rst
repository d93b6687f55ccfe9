Run 33: the portrait derivative's first full run
===============================================

Run 33 continued run 32's chosen trial (plan edge, 148 um centre gap, built through global routing at
``NUM_CORES=7``) with ``make portrait_final PT_HOME=build/pt_edge MACRO_PLAN=edge NUM_CORES=10``: detailed routing
(464 s, 0 violations after the router's rounds), the antenna stage (no violation left) and finishing. Its checks
ran with ``make portrait_checks PT_HOME=build/pt_edge NUM_CORES=6`` from commit ee27fca's flow with the checks of
the later commits up to fc243fa. The run is not a release: its layout was built partly at 7 threads.

Sign-off
--------

``signoff run signoff/kennet_dbe-portrait.toml``: SIGNOFF FAIL, 28 passed; failed: clocks, record (no ``--record``
in this run). Goals 8 of 8: die width 1,429.68 um, height 2,108.00 um, power 76.454 mW.

::

    FAIL  clocks       14 of 16 items passed, 485 s
            fail slew/func/tt_025C_1v80: 267.42 ps (at most 150), u_crc.u_out_reset.stage1$_DFF_PN0_/CLK; 16 of 4120 pins over
            fail slew/shift/tt_025C_1v80: 267.42 ps (at most 150), u_crc.u_out_reset.stage1$_DFF_PN0_/CLK; 16 of 4120 pins over
    PASS  goals        8 of 8 items passed, 0 s

The 16 register clock pins over 150 ps at tt (sign-off's timing/func/tt_025C_1v80/sta.tsv) are two groups:

- the clk_out domain's reset synchronizer u_crc.u_out_reset (267 ps) and six FIFO synchronizer flops on the same leaf
  net (245 to 247 ps): the tree builder's leaf clkbuf_16 at (1,156, 1,066) um drove 9 registers from y = 533 to
  1,069 um, because placement put the synchronizer in the south-east corner beside the rest of u_crc, 500 um from the
  other clk_out registers between the delay lines;
- u_bridge.bridge_rdata[8] to [15] (207 ps): their gate's register bridge_rdata[8] stood at x = 915.9 um, 130 um
  from the gate and the other seven.

``make clock_check`` failed two of six sessions (ss func and ss shift):

::

    pass  ss  func   clk_mod insertion              3.247 ns at u_bridge.bridge_rdata[8]$_DFF_P_/CLK, limit 3.50 ns (late derate, port and root gate included)
    FAIL  ss  func   clk_mod skew                   0.731 ns, from 2.515 ns at u_cic.earlier[13]$_DFF_PN0_/CLK, limit 0.60 ns
    FAIL  ss  func   clk_mod clock slew             2 of 5057 tree pins over 0.500 ns, worst 0.538 ns at clk_mod_tap_43/A

The latest sink is the same far register, so its slow edge made the skew. clk_mod_tap_43 is the south outer
channel's tap at (932.1, 57.8) um; its trunk ran along the band first and then south at x = 932 um, across u_delay0
and u_table2, so the router went round them.

``make views`` failed its die size check, which read release 1.0's outline from flow/config.mk:

::

    FAIL  kennet_dbe.lef: size (1429.68, 2108.0), die 2010.660 x 1506.880
    FAIL  kennet_dbe.gds: extent 1429.680 x 2108.000, die 2010.660 x 1506.880

Passed:

- the final-layout check (50.13%, band 47.8 to 52.5%);
- the abstract comparison (func and shift at ss and ff);
- the scan shift simulation on 8 chains with the capture step (167 gated groups, 1,257 flops; 121 gates closed and
  46 open; one lockup latch on a gated clock);
- the four-state simulation on the RTL (1,491 samples) and the netlist (1,499 samples), each watching 360 clock
  pins (174 gates, 12 SRAM clock pins) with none unknown;
- the stop and restart simulation on the RTL (167 restarts, 2,536 outputs equal to the model) and on the netlist
  (50 events: 50 restarts, 723 outputs equal to the model, none left out because of the gain);
- the overrun unit bench (288 checks; the clear-wins copy fails as intended) and the halfband comparison (every
  legal TAPS, 200,000 cycles each, 0 errors).

Figures
-------

From sign-off's report.json and the reports named:

- power 76.454 mW on the workload: internal 37.52, switching 20.87, leakage 0.06 mW; macros 31.42, clock 12.38,
  sequential 16.24, combinational 16.42 mW. Hold buffers (instances hold*, power/instances.tsv): 764 cells,
  0.415 mW, against run 30's 2,997 cells and 2.186 mW.
- setup func +0.294 / +4.048 / +4.392 ns (ss / tt / ff), shift +3.265 / +4.048 / +4.392 ns; hold func +0.450 /
  +0.234 / +0.115 ns, shift +0.491 / +0.234 / +0.115 ns.
- five worst setup paths at ss (timing/func/ss_100C_1v60/setup.rpt), all in the LMS engine: u_lms.latency_held[0]
  to u_lms.accumulator[21] +0.294, [12] +0.321, [17] +0.404, [23] +0.409, [16] +0.494 ns.
- IR drop 0.133% (2.40 mV); DRC 0; LVS clean; 27,758 cells synthesized, 34,594 placed; 1,498,225 um of wire.

Changes for the next run
------------------------

- After global placement, a register group's register more than 100 um from its gate is pulled beside the gate,
  and a clk_out register more than 200 um from the middle of the clk_out registers is pulled to that middle (commit
  b0ffd26; on run 33's global placement this moves bridge_rdata[8] and the two u_out_reset flops).
- A clk_mod trunk to an outer-channel tap runs along the west channel first and then along the outer channel, so
  that it crosses no macro (commit 91d3907).
- The views check reads the build's own outline (commit 0e3cef8).

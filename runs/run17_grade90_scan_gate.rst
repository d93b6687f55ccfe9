Run 17: 90 MHz grade with the scan output gate
==============================================

Run 17 ran the grade's flow again from detailed placement in the development build at ``NUM_CORES=10`` (``make
grade90_signoff SIGNOFF_FLAGS=--record``), with the scan stitching of 4d8c4f2 and 089a6cb: each scan_out driven by
an and2_4 with test_mode, and buf_8 repeaters on the six chain ends that lie more than 1,000 um from their pins. The
first start stopped in detailed placement on a bracket error in the new lookup of test_mode's port buffer, and the
run was started again once it was fixed. Synthesis, floorplan and global placement were run 16's.

Every item that run 16 failed passed, the gate-level bench on all 24 items and the scan_out nets within their slew
limit, and one new item failed::

    FAIL  antenna      0 of 1 items passed, 103 s
            fail nets: 1 nets break an antenna rule: u_linearize.g_lane[0].u_loop.previous_level[11] on met1 at
            u_linearize.g_lane[2].u_loop.lookup_addr4[3]$_DFF_PN0_/SCD (ratio 2282.13, at most 400.00)
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        45 of 45 items passed, 256 s
    PASS  gatesim      24 of 24 items passed, 279 s
    SIGNOFF FAIL kennet_dbe_90 (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt,
    levels, faults, record

The net is a scan hop of 517 um along the top of u_table2's halo, from ``previous_level[11]`` at x = 604 um to
``lookup_addr4[3]`` at x = 1,121 um, which the router laid on met1. The flow's five rounds of antenna repair after
detailed routing hung five diodes beside the sink (28, 13, 12, 4 and 1 diodes in the five rounds over the design),
and the router's own check still reported the net, with the met1 piece at the SCD pin over the limit. The rest of the
layout was clean. Run 18, with the pins in bit order, placed the design differently, and its antenna rounds ended
with no violation; no stage was added for this net.

Every own check of ``make grade90_signoff`` passed on this layout: the clock check, the final-layout check (50.42%
in the grade's band, 38 listed flops without scan), the views, the abstract comparison, the scan shift simulation
of 8 chains with the gate steps (capture, test_mode low and high, por_n low and released), the four-state
simulation of the RTL and the netlist (1,590 and 1,598 samples, none unknown), the stop and restart simulation of
the RTL (160 restarts, 79.61 to 81.39 cycles, 2,658 outputs equal to the model) and of the netlist (40 restarts),
and the overrun unit bench (288 checks; the clear-wins copy fails 12). The target failed on sign-off alone.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func ss
     - +0.160
     - +0.437
     - +5.355
     - +0.444
   * - func tt
     - +2.498
     - +0.154
     - +7.802
     - +0.249
   * - func ff
     - +3.451
     - +0.068
     - +8.794
     - +0.153
   * - shift ss
     - +1.839
     - +0.437
     - +10.320
     -
   * - shift tt
     - +3.319
     - +0.154
     - +10.654
     -
   * - shift ff
     - +3.887
     - +0.068
     - +10.798
     -

The five worst setup paths at ss (func): scan_in[5] to ``u_cic.pair[9]/SCD`` +0.160 ns and scan_in[2] to
``u_capture.phase_in[23]/SCD`` +0.257 ns (scan inputs, functional budget), ``u_lms.lfsr[0]`` to mod_dither[0]
+0.247 ns (dither output budget), and ``u_lms.latency_held[1]`` to ``u_lms.accumulator[20]`` +0.364 ns and to
``accumulator[16]`` +0.394 ns (LMS engine). Sign-off's register clock-pin slew figure at tt was 128.1 ps, 35,234
cells placed and 50.42% routed.

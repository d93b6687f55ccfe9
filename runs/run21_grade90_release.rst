Run 21: release 2.0, the 90 MHz grade, with every own check passing
====================================================================

.. image:: run21_grade90.png
   :width: 480

Run 21 was a clean clone of e28fa8b next to the locked limits, with a new, empty build folder under /var/cache, in
which ``make grade90_signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` ran the whole grade. It differs from run 19 in one
step: after global placement the port buffers of por_n and stby_req are put back beside their pins. In run 19
placement had pulled por_n's buffer (a buf_2) 530 um into the band, so the port net carried 81 fF and a 0.36 ns
slew at ss into the buffer, which the timing model, made with ideal input slews, does not see; its por_n bound came
out 0.106 ns over the block's. Part of run 21 ran beside a CI check.

Sign-off, and ``make grade90_signoff`` ended without error (54 minutes)::

    PASS  antenna      1 of 1 items passed, 38 s
    PASS  slack        45 of 45 items passed, 205 s
    PASS  gatesim      24 of 24 items passed, 276 s
    PASS  lvs          10 of 10 items passed, 356 s
    PASS  drc          3 of 3 items passed, 603 s
    SIGNOFF PASS kennet_dbe_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From 8aae0ca, which holds run 21's rows of runs/signoff.csv, the release run ``signoff run
signoff/kennet_dbe_90.toml --release`` on the same build passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kennet_dbe_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its report.json reads release true.

The flow's antenna rounds after detailed routing ended with no violation (38 diodes, then one). The picture shows
cells blue, scan flops green, clock gates, clock muxes and tie wrappers red, and the macros grey.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check
     - pass: clk_mod insertion 3.043 / 1.691 / 1.117 ns and skew 0.413 / 0.236 / 0.149 ns (ss / tt / ff, limits 3.5
       and 0.6 ns); worst clock-path slew clk_mod and scan_clk 0.404 / 0.261 / 0.187, clk_reg 0.259 / 0.160 /
       0.116, clk_out 0.144 / 0.093 / 0.068, clk_aon 0.196 / 0.121 / 0.087 ns (limit 0.5 ns)
   * - floorplan check on the placed layout, final-layout check
     - pass: 49.23% placed in the band of 48 to 50.5%, 50.46% final in 48 to 58%; 38 listed flops without scan,
       4,336 scan flops on 8 chains, 169 pins on their edges
   * - views
     - pass, with no scan_out arc in the functional models
   * - abstract comparison
     - pass in func and shift at ss and ff; largest difference 0.092 ns (out_valid setup, func ss); reset and
       standby ports within 0.026 ns (run 19: 0.106 ns at por_n)
   * - scan shift simulation
     - pass: 8 chains of 542 flops, and the gate steps (capture, test_mode low and high again, por_n low and
       released) for both loads
   * - four-state simulation
     - pass: RTL 1,590 and netlist 1,598 samples of the control outputs, none unknown
   * - stop and restart simulation, RTL, 11.11 ns
     - pass: 160 restarts, 79.61 to 81.39 cycles (bound 96), 2,658 outputs in 178 restarts equal to the model
   * - stop and restart simulation, netlist, 11.11 ns
     - pass: 40 restarts, 79.73 to 81.45 cycles, 705 outputs in 47 restarts equal to the model
   * - overrun unit bench, 11.11 ns
     - pass: 288 checks; the clear-wins copy fails 12, as the target requires

Timing
------

Worst slack in ns from sign-off's sta.tsv. Setup includes the output and latch rows, hold the hold rows alone.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func ss
     - +0.148
     - +0.599
     - +5.027
     - +0.571
   * - func tt
     - +2.435
     - +0.223
     - +7.581
     - +0.285
   * - func ff
     - +3.418
     - +0.115
     - +8.644
     - +0.170
   * - shift ss
     - +1.179
     - +0.599
     - +10.681
     -
   * - shift tt
     - +2.974
     - +0.223
     - +10.854
     -
   * - shift ff
     - +3.687
     - +0.115
     - +10.926
     -

The five worst setup paths at ss (func): ``u_lms.lfsr[3]`` to mod_dither[3] +0.148 ns (dither output budget),
scan_in[4] to ``u_cic.pair[53]/SCD`` +0.158 ns (scan input, functional budget), ``u_lms.latency_held[1]`` to
``u_lms.accumulator[21]`` +0.171 ns and to ``accumulator[22]`` +0.212 ns (LMS engine), and ``u_lms.lfsr[0]`` to
mod_dither[0] +0.222 ns. The halfband's worst is +0.530 ns. Hold at ff: ``u_linearize.g_lane[1].u_loop.read_inc[11]``
to ``data_inc[11]``, +0.115 ns. Recovery at ss: ``u_halfband.u_region_reset.stage2`` to ``u_halfband.history[460]``,
+5.027 ns. Removal at ff: ``u_capture.u_region_reset.stage2`` to ``u_capture.table_addr[25]``, +0.170 ns. Sign-off's
register clock-pin slew figure at tt is 121.8 ps (limit 150 ps). Power is 98.9 mW and IR drop 0.29% (5.21 mV), both
estimates on 3.4 mW per SRAM. 35,192 cells placed, 50.46% routed, DRC 0 markers, LVS clean with the SRAMs as black
boxes.

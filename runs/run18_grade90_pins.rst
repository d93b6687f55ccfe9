Run 18: 90 MHz grade with the buses in bit order
================================================

.. image:: run18_grade90.png
   :width: 480

Run 18 built babd7f8 from an empty build folder of the development checkout (``make grade90_final
G90_HOME=build/grade90b NUM_CORES=10``, then ``signoff run signoff/kennet_dbe_90.toml -D work=build/grade90b/flow``).
It adds one change to run 17: the pin placer keeps every bus (mod_code, mod_phase, mod_dither, out_data, reg_addr,
reg_wdata, reg_rdata, scan_in, scan_out) together and in bit order along its edge, where runs 15 to 17 let it order
the bits by connectivity. So the whole layout is new from global placement on. The flow took 26 minutes, part of it
beside run 17's own checks. The picture shows cells blue, scan flops green, clock gates, clock muxes and tie
wrappers red, and the macros grey.

Sign-off passed every item but record, which had no row yet for the grade::

    PASS  antenna      1 of 1 items passed, 54 s
    PASS  electrical   19 of 19 items passed, 113 s
    PASS  slack        45 of 45 items passed, 114 s
    PASS  gatesim      24 of 24 items passed, 258 s
    PASS  lvs          10 of 10 items passed, 414 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kennet_dbe_90: run once with --record, and commit it
    SIGNOFF FAIL kennet_dbe_90 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels,
    faults

The flow's antenna rounds after detailed routing ended with no violation (3 diodes in the first round). The bit
order cost no timing item: the worst setup slack at ss moved from +0.160 ns (run 17) to +0.199 ns, and the west
ports kept their budgets (mod_dither[0] +0.238 ns, against +0.247 ns). Run 19 built the same commit's successor from
a clean checkout with every own check.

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
     - +0.199
     - +0.488
     - +4.784
     - +0.528
   * - func tt
     - +2.496
     - +0.198
     - +7.447
     - +0.279
   * - func ff
     - +3.451
     - +0.098
     - +8.555
     - +0.174
   * - shift ss
     - +1.451
     - +0.488
     - +10.629
     -
   * - shift tt
     - +3.126
     - +0.198
     - +10.824
     -
   * - shift ff
     - +3.773
     - +0.098
     - +10.908
     -

The five worst setup paths at ss (func): scan_in[4] to ``u_cic.pair[53]/SCD`` +0.199 ns (scan input, functional
budget), ``u_lms.latency_held[1]`` to ``u_lms.accumulator[17]`` +0.227 ns (LMS engine), ``u_lms.lfsr[0]`` to
mod_dither[0] +0.238 ns and ``u_lms.lfsr[3]`` to mod_dither[3] +0.264 ns (dither output budget), and
``u_lms.latency_held[1]`` to ``u_lms.accumulator[16]`` +0.281 ns. Sign-off's register clock-pin slew figure at tt
was 127.0 ps, 35,386 cells placed and 50.49% routed.

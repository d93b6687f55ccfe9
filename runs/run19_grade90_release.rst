Run 19: the 90 MHz grade signed off from a clean build, with one own check failing
==================================================================================

.. image:: run18_grade90.png
   :width: 480

Run 21 superseded this run as release 2.0, once the abstract comparison's miss below was traced to por_n's port
buffer and mended.

Run 19 was a clean clone of 2d2ae20 next to the locked limits, with its build folder a new, empty folder under
/var/cache, in which ``make grade90_signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` ran the whole grade: the source
copy, synthesis to GDS, sign-off on ``signoff/kennet_dbe_90.toml`` and every own check. Part of it ran beside the
rebuild of releases 1.0 to 1.2 and a CI check. Its 3_place, 4_cts, 5_route and 6_final databases are byte for byte
equal to run 18's (6_final.odb ac65eb71...), so the picture and every layout figure of run 18 are also run 19's.
2d2ae20 differs from run 18's babd7f8 in an error message of the scan stitching and in how the make file calls the
macro views and the shift-mode hold step.

Sign-off::

    PASS  antenna      1 of 1 items passed
    PASS  slack        45 of 45 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          10 of 10 items passed, 443 s
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kennet_dbe_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From a093569, which holds these rows of runs/signoff.csv, the release run ``signoff run signoff/kennet_dbe_90.toml
--release`` on the same build passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kennet_dbe_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its report.json reads release true.

Own checks
----------

Every own check of ``make grade90_signoff`` passed but the abstract comparison, which failed one port group at
func ss, and the target therefore ended with an error::

    reset_standby setup   3 ports, worst difference +0.106 at por_n (block 8.098, model 8.204): FAIL
    abstract check func ss: FAIL 1 port group checks out of tolerance or not run
    make grade90_signoff: abstract_check failed

The timing model puts por_n's bound 0.106 ns more optimistic than the flat routed block, against the check's
tolerance of 0.10 ns. Run 17's layout read 0.086 ns at the same port and the 80 MHz releases 0.075 ns. The cause was
not found in this run: por_n enters through a buf_2 that drives eight reset synchronizer flops and an inverter, and
the check's own reasoning for its tolerance (ideal slews at the model's inputs, the hand-off load on the output
drivers) does not cover a port whose only timing is a max_delay to reset pins. The tolerance was not changed; run 21
found the cause (por_n's port buffer 530 um from its pin) and mended it. Every other group at func ss, and every
group at func ff, shift ss and shift ff, passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check
     - pass: clk_mod insertion 2.958 / 1.652 / 1.096 ns and skew 0.521 / 0.329 / 0.216 ns (ss / tt / ff, limits 3.5
       and 0.6 ns); worst clock-path slew clk_mod and scan_clk 0.409 / 0.272 / 0.196, clk_reg 0.251 / 0.156 /
       0.114, clk_out 0.141 / 0.091 / 0.067, clk_aon 0.193 / 0.119 / 0.086 ns (limit 0.5 ns)
   * - final-layout check
     - pass: 50.49% in the grade's band of 48 to 58%, 38 listed flops without scan, 4,336 scan flops on 8 chains,
       169 pins on their edges
   * - views
     - pass, with no scan_out arc in the functional models
   * - abstract comparison
     - fail: por_n at func ss, 0.106 ns against 0.10 ns; every other group passes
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

Worst paths: setup at ss, scan_in[4] to ``u_cic.pair[53]/SCD`` (the scan inputs' functional budget), then
``u_lms.latency_held[1]`` to ``u_lms.accumulator[17]`` +0.227 ns and ``u_lms.lfsr[0]`` to mod_dither[0] +0.238 ns;
hold at ff, ``u_linearize.g_lane[1].u_loop.lookup_word[15]`` to the scan input of ``g_lane[3]``'s
``lookup_word[0]`` +0.098 ns; recovery at ss, ``u_halfband.u_region_reset.stage2`` to ``u_halfband.history[416]``
+4.784 ns; removal at ff, ``u_out_fifo.u_read_reset.stage2`` to ``u_out_fifo.read_pointer[1]`` +0.174 ns. Sign-off's
register clock-pin slew figure at tt is 127.0 ps (limit 150 ps). Power is 99.0 mW and IR drop 0.29% (5.22 mV), both
estimates on 3.4 mW per SRAM. 35,386 cells placed, 50.49% routed, DRC 0 markers, LVS clean with the SRAMs as black
boxes.

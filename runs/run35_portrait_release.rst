Run 35: release 4.0, the portrait derivative
============================================

.. image:: run35_portrait.png
   :width: 320

Run 35 was a clean clone of a2f9704 next to the locked limits, with an empty build folder under /var/cache, in which
``make portrait_signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` ran the whole build, beside the rebuild of releases
1.0 to 2.0 (run 36) at a lower priority. Against run 33 it pulls registers far from their clock's loads after global
placement, takes each clk_mod trunk a way that crosses no macro, and checks the views against the derivative's own
outline. ``make portrait_signoff`` ended without error after 58 minutes.

Two earlier release trials of the same target were stopped or failed and are not releases: from b0ffd26 (stopped,
because run 33's clock check showed the trunk across u_delay0 and u_table2), and from 0e3cef8, whose sign-off passed
(76.26 mW) but whose clock check failed on the free branch's trunk, which crossed u_delay0 (0.505 ns at
clk_mod_free_tap/A and a skew of 0.730 ns at ss); every other own check of that trial passed.

From 540faee, which holds run 35's rows of runs/signoff.csv, the release run ``signoff run
signoff/kennet_dbe-portrait.toml -D home=build/portrait --release`` on the same build passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kennet_dbe-portrait: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its report.json reads release true.

The mutants item passes its bar with one survivor, as in release 3.0's run 30: the clock of
u_halfband.g_odd_slice[33]'s gate (byte 0 of the odd line's last entry, the centre sample) inverted. It is listed in
the verification plan.

Sign-off on ``signoff/kennet_dbe-portrait.toml``::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed, 314 s
    PASS  power        6 of 6 items passed, 353 s
    PASS  ir           2 of 2 items passed, 416 s
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kennet_dbe-portrait: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: die 1,429.68 x 2,108.00 um against the goals of 1,430 x 2,140 um, power_mw 76.176 against 78.9, setup
slack +0.226 ns, hold slack +0.083 ns (a removal check; the worst hold check is +0.116 ns).

The floorplan's start was 47.99% (``make portrait_start_check`` on the run's floorplan database, afterwards), and
the placed check passed at 49.08%. The clock tree put the latest tap at 2.849 ns after the tap balancing on the
placement estimate; the leaf balancing gave 158 early leaves smaller buffers. Three registers were pulled to their
clock's loads (u_bridge.bridge_rdata[8] and the two u_crc.u_out_reset flops). Six clk_mod trunks, the free branch and
the test branch took a way other than horizontal first. Global routing ended without overflow (1,958,778 um),
detailed routing with 0 violations, and the antenna stage found none left.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check
     - pass: clk_mod insertion 2.853 / 1.581 / 1.059 ns and skew 0.493 / 0.288 / 0.204 ns at ss / tt / ff;
       clock-path slew at ss clk_mod 0.385, clk_reg 0.374, clk_out 0.105, clk_aon 0.162 ns
   * - final-layout check
     - pass: 50.16% utilization (band 47.8 to 52.5%), the macros at the plan's corners, 169 pins on their edges
   * - views
     - pass, against the derivative's outline
   * - abstract comparison
     - pass: largest difference 0.090 ns (out_data[8]) against 0.10 ns
   * - scan shift with the capture step
     - pass: 8 chains; 167 gated groups with 1,257 flops, 121 gates closed and 46 open, D differed from Q on 444
       flops behind closed gates and 150 behind open gates; one lockup latch on a gated clock
   * - four-state, RTL and netlist
     - pass: 1,491 and 1,499 samples of the control outputs, and 360 clock pins (174 gates, 12 SRAM clock pins)
       watched from the rise of por_n, none unknown
   * - stop and restart, RTL
     - pass: 167 restarts, 2,536 outputs equal to the model; restart latency 79.20 to 80.79 cycles; standby
       acknowledge within 10.00 cycles
   * - stop and restart, netlist (50 events)
     - pass: 50 restarts, 723 outputs equal to the model, none left out because of the gain (7 restarts had
       no output and 2 no group 0 before the next restart edge); 43 of 43 gain reads compared; restart latency
       79.29 to 80.74 cycles
   * - overrun unit bench
     - pass: 288 checks; the clear-wins copy fails as intended
   * - halfband comparison
     - pass: every legal TAPS (23 to 47), 200,000 cycles each with resets and clock stops, 0 errors

Figures
-------

Power by ``scripts/power_breakdown.py`` on the power report (run 30 in brackets): linearization 14.42 (14.50),
halfband 10.66 (10.74), clock tree buffers 10.64 (12.06), LMS 10.38 (11.01), cancellation 5.75 (5.72), CIC 2.26
(2.29) mW; by class registers 16.24, SRAMs 13.42 plus 18 assumed, logic 8.68, buffers 7.76 (9.09), clock gates 1.45
(1.43) mW. Hold buffers (instances hold*): 796 cells, 0.445 mW (2,997 cells, 2.186 mW). Sign-off's groups: macros
31.42, clock 12.08, sequential 16.24, combinational 16.44 mW; internal 37.49, switching 20.63, leakage 0.06 mW.

Slack (timing/<mode>/<corner>/sta.tsv), ss / tt / ff:

- setup func +0.226 / +4.043 / +4.387 ns, shift +3.253 / +4.043 / +4.387 ns;
- hold func +0.415 / +0.226 / +0.116 ns, shift +0.415 / +0.226 / +0.116 ns;
- recovery func +6.358 / +8.964 / +10.029 ns (u_halfband's region reset at ss), shift +12.218 / +12.321 /
  +12.364 ns (u_crc.u_reg_por_reset from por_n);
- removal func +0.177 / +0.129 / +0.083 ns (u_crc.dp_reset_active into u_linearize.u_region_reset.stage2).

Five worst setup paths at ss, all in the LMS engine: u_lms.latency_held[0] into u_lms.accumulator[21] +0.226,
[23] +0.399, [22] +0.514, [20] +0.547 and [12] +0.594 ns. The dither outputs keep +2.225 ns of setup at ss
(mod_dither[1]), and the modulator inputs +0.479 ns of hold at ff (mod_phase[30] into u_capture.phase_in[30]).

Register clock-pin slew at tt 140.6 ps; IR drop 0.129% (2.31 mV); DRC 0; LVS clean with the SRAMs as black boxes;
27,758 cells synthesized, 34,870 placed; 1,495,037 um of wire; 31 spare groups; 174 clock gates in the netlist.

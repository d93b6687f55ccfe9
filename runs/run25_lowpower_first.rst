Run 25: the first full low-power layout
=======================================

Run 25 built the low-power build with every RTL change (patches 01 to 13: the SRAM port gates, the halfband's two
half-rate lines with one gate per 8 bits of the flattened line, and the gates on the update loops, the output FIFO,
the bridge and the gain), global routing on the layer values of run 23 with power recovery, from synthesis to GDS
in build/lowpower with NUM_CORES 10, then ``make lowpower_checks``. It met the power goal and failed four sign-off
items::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst place6710/A 0.8106 ns (at most 0.75)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2]
    FAIL  slack        43 of 45 items passed
            fail hold/func/tt_025C_1v80: -0.13223 ns (at least 0), mod_code[6] to u_capture.code_in[6]
            fail hold/func/ff_n40C_1v95: -0.10398 ns (at least 0), mod_code[6] to u_capture.code_in[6]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 189.43 ps (at most 150), u_halfband.g_even_slice[30].bits[0]/CLK; 77 of 4120 pins over
    PASS  goals        6 of 6 items passed
    PASS  power        6 of 6 items passed
    figures: power_mw=76.337 ...
    SIGNOFF FAIL kennet_dbe-low_power (not signed off): 26 passed; failed: slack, clocks, electrical, record

The record item failed because runs/signoff.csv had no row for the configuration yet.

Causes
------

Clock-pin slew. The halfband's gates each took 8 bits of the flattened line, so a gate's flops could belong to two
samples, which feed different pre-adders and are placed apart. The 77 pins over 150 ps at tt were all behind such
gates. Each gate now takes one byte of one sample (bits 0 to 7, 8 to 15, 16 to 21), 105 gates in place of 97.

Hold, slew and port buffers. Power recovery after global routing resized 2,564 cells against the global-route
estimate. On the two failing modulator inputs the hold buffers had become a buf_2 (hold7841) and a clkdlybuf4s25_1
(input71), and place6711, which drives 172 um into a buf_16, was a buf_1. Recovery is not used in the next run.

Clock tree. The halfband's gates cluster, so one tap drove 29 gates and two leaves and another 17 gates and seven
leaves. Those two taps were the latest before balancing (3.245 ns in the placement estimate, against 3.006 ns in
release 1.2), so every other tap took delay cells to match, and the skew at ss came to 0.580 ns against 0.6 ns. A
region with more than 12 leaves and gates is now split among more taps, until every tap is within that bound.

The router's antenna rounds left one violating net. The new antenna stage's jumper round did not clear it, and its
second round put a buf_2 beside the violating input pin (net7822 into a clkinv_1), after which check_antennas found
none. Sign-off's antenna item passed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock check
     - pass: clk_mod insertion 3.238 / 1.809 / 1.203 ns at ss / tt / ff, skew 0.580 ns at ss (limit 0.60)
   * - final-layout check
     - pass: 50.08% utilization
   * - views, abstract comparison
     - pass
   * - scan shift with the capture step
     - pass: 8 chains of 514 or 515 flops; 159 leaf gates (88 closed, 71 open), 1,257 flops checked, D differed from
       Q on 358 flops behind closed gates and 247 behind open gates
   * - four-state on RTL and netlist, stop and restart on RTL
     - pass
   * - overrun unit bench
     - pass (288 checks); its clear-wins copy fails as intended

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure, mW
     - Run 14 (release 1.2)
     - Run 24 (SRAM gates)
     - Run 25
   * - total
     - 87.69
     - 82.86
     - 76.34
   * - macros (with 18 mW assumed)
     - 36.35
     - 31.42
     - 31.42
   * - clock tree
     - 14.00
     - 14.02
     - 12.42
   * - registers
     - 20.87
     - 20.69
     - 16.03
   * - combinational
     - 16.47
     - 16.74
     - 16.47

Worst slack in func, ss / tt / ff: setup +0.660 / +3.940 / +4.409 ns (the output budget of mod_dither[3] reads +0.389
ns at ss), hold +0.057 / -0.132 / -0.104 ns, recovery +6.419 / +9.001 / +10.049 ns, removal +0.402 /
+0.235 / +0.156 ns (u_halfband.u_region_reset into the odd line). IR drop 0.225% (4.04 mV), DRC 0, LVS clean with
the SRAMs as black boxes.

Runs 42 to 45: releases 1.3, 2.1, 3.1 and 4.1
=============================================

One clean clone of commit 379c5db with an empty build folder built the four releases side by side at
``NUM_CORES=4``, each with its own source copies, and signed each off with ``SIGNOFF_FLAGS=--record``:

::

    make portrait_signoff  ECO_HOME=build/chain/pt/eco1 ECO2_HOME=build/chain/pt/eco2 LP_HOME=build/chain/pt/lowpower PT_HOME=build/portrait
    make lowpower_signoff  ECO_HOME=build/chain/lp/eco1 ECO2_HOME=build/chain/lp/eco2 LP_HOME=build/lowpower
    make grade90_signoff   ECO_HOME=build/chain/g90/eco1 ECO2_HOME=build/chain/g90/eco2
    make landscape_signoff ECO_HOME=build/chain/ls/eco1 ECO2_HOME=build/chain/ls/eco2 LS_HOME=build/landscape

Releases 3.1 (run 44) and 4.1 (run 45) were built exactly so. The first sign-off runs' rows of runs/signoff.csv were
lost in the clone before they were committed, so each sign-off was run again with ``--record`` on the same
databases (``--out build/signoff/<name>-record``); the figures below are equal in both runs. Release 1.3 (run 42)
and release 2.1 (run 43) each failed one item and were continued in the same clone, as described below.

Release 3.1 (run 44)
--------------------

``signoff run signoff/kennet_dbe-low_power.toml``: SIGNOFF PASS, 29 passed, goals passed (power 78.02 mW against
78.9 mW). ``--release`` from 27ce91b, which holds the run's rows: SIGNOFF PASS, 30 passed, record 19 of 19, release
true.

Own checks: the final-layout check (50.63%, band 47.8 to 52.0%), views, the abstract comparison (largest difference
0.091 ns, out_data[11]), the scan shift simulation with the capture step (8 chains, 167 gated groups, 1,257 flops),
the four-state simulation on the RTL (1,491 samples) and the netlist (1,499), the stop and restart simulation on the
RTL (167 restarts, 2,536 outputs equal to the model) and the netlist (44 restarts, 646 outputs), and the overrun unit
bench (288 checks, the clear-wins copy failing as intended) passed. The clock check failed one session of six:

::

    FAIL  ss  func   clk_mod skew                   0.605 ns, from 2.503 ns at u_linearize.g_lane[1].u_loop.data_inc[13]$_DFF_P_/CLK, limit 0.60 ns

The earliest register sits on clk_mod_leaf_19 (a clkbuf_16 with 10 registers) under clk_mod_tap_6, which the tap
balancing left as the earliest tap (2.779 against 3.045 ns on the placement estimate); the latest is
u_lms.dither_history[3][2] at 3.108 ns behind clk_mod_tap_37, whose trunk has one repeater. Run 40 had failed the
same check at 0.612 ns, before the gated registers were gathered. The miss is 5 ps at ss; tt and ff read 0.359 and
0.243 ns. It is listed open and was not repaired.

Release 4.1 (run 45)
--------------------

``signoff run signoff/kennet_dbe-portrait.toml``: SIGNOFF PASS, 29 passed, goals 8 of 8 (die 1,429.68 x 2,108.00 um,
power 76.79 mW). ``--release`` from 27ce91b: SIGNOFF PASS, 30 passed, record 19 of 19, release true.

Own checks: all passed. The clock check (clk_mod insertion 2.945 / 1.625 / 1.080 ns and skew 0.430 / 0.260 / 0.178
ns at ss / tt / ff), the final-layout check (50.23%, band 47.8 to 52.5%), views, the abstract comparison (largest
difference 0.091 ns, reg_addr[3]), the scan shift simulation with the capture step (8 chains, 167 gated groups,
1,257 flops), the four-state simulation on the RTL (1,491 samples) and the netlist (1,499), each watching 360 clock
pins with none unknown, the stop and restart simulation on the RTL (167 restarts, 2,536 outputs) and the netlist (50
restarts, 723 outputs), the overrun unit bench and the halfband comparison (every legal TAPS).

Figures of runs 44 and 45
-------------------------

From report.json, timing/*/sta.tsv and scripts/power_breakdown.py on power/instances.tsv:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1, run 44
     - Release 4.1, run 45
   * - power: total, macros, clock, registers, combinational (mW)
     - 78.02, 31.42, 13.16, 16.21, 17.23
     - 76.79, 31.42, 12.56, 16.27, 16.54
   * - by unit: linearization, clock tree buffers, LMS, halfband, cancellation, CIC (mW)
     - 14.54, 11.71, 10.79, 10.77, 5.81, 2.27
     - 14.57, 11.12, 10.29, 10.72, 5.67, 2.28
   * - setup func, ss / tt / ff (ns)
     - +0.693 / +3.233 / +3.835
     - +0.834 / +4.139 / +4.449
   * - worst setup at ss
     - u_lms.error[31] to u_lms.accumulator[17]
     - u_lms.error[15] to u_lms.accumulator[19]
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.750 / +0.336 / +0.197
     - +0.270 / +0.172 / +0.085
   * - recovery func at ss, removal func at ff (ns)
     - +5.742, +0.331
     - +6.226, +0.144
   * - register clock-pin slew at tt
     - 137.9 ps
     - 133.3 ps
   * - IR drop
     - 0.233% (4.19 mV)
     - 0.130% (2.33 mV)
   * - cells, utilization routed, wire
     - 27,848 synthesized, 36,897 placed, 50.63%, 1,429,476 um
     - 27,848 synthesized, 35,197 placed, 50.23%, 1,504,233 um
   * - mutants, coverage
     - 28 of 30 and 19 of 20 caught; lines 97.1%, branches 95.4%
     - the same

The mutant draw's survivors on both RTLs are the halfband gate's inverted clock known from releases 3.0 and 4.0,
and two in the new settings crossing (the synchronizer's first stage stuck at 0, the toggle's condition inverted),
which errata case 7 catches on the common sources (``make errata_survivors``).

The gated registers gathered to their gates after global placement: 28 in release 3.1, 35 in release 4.1.

Release 1.3 (run 42)
--------------------

The first route kept one antenna violation after the router's rounds, and sign-off's antenna item failed on it (the
only failed item; clocks passed, the register clock-pin slew reading 109.8 ps at tt):

::

    FAIL  antenna      0 of 1 items passed, 245 s
            fail nets: 1 nets break an antenna rule: net7282 on met1 at u_linearize.g_lane[0].u_loop.previous_level[9]$_DFFE_PP_/D (ratio 1081.85, at most 400.00)

Commit 5f7cb47 gave release 1.3 the low-power builds' antenna stage after detailed routing. The clone was brought to
bcc963f (the later commits change no build input before the route stage), the route and finish stages' results were
removed, and ``make landscape_signoff`` ran again with the same arguments, so synthesis, placement, the clock tree
and global routing are the clean build's. The antenna stage found net7282, jumpers did not clear it, and the second
round put three buf_2 beside its inputs:

::

    antenna stage: 1 nets violating after the router's rounds: net7282
    antenna stage: round 1, 1 nets violating, 0 buffers
    antenna stage: round 2, 0 nets violating, 3 buffers
    antenna stage: no antenna violation left

``signoff run signoff/kennet_dbe-landscape.toml``: SIGNOFF PASS, 29 passed. ``--release`` from 16fc9a5: SIGNOFF
PASS, 30 passed, record 19 of 19, release true. Own checks: all passed. The clock check (clk_mod insertion 3.013 /
1.685 / 1.117 ns and skew 0.520 / 0.327 / 0.212 ns at ss / tt / ff), the final-layout check (50.34%, band 47 to 52%,
the 38 spare flops listed without scan), views, the abstract comparison (largest difference 0.091 ns, out_data[12]),
the scan shift simulation (8 chains, the scan_out gates in capture), the four-state simulation on the RTL (1,491
samples) and the netlist (1,499), the stop and restart simulation on the RTL (167 restarts, 2,536 outputs equal to
the model) and the netlist (44 restarts, 646 outputs), and the overrun unit bench (288 checks, the clear-wins copy
failing as intended).

Release 2.1 (run 43)
--------------------

The first sign-off failed the register clock-pin slew at tt, on registers behind one tap:

::

    FAIL  clocks       14 of 16 items passed, 922 s
            fail slew/func/tt_025C_1v80: 152.68 ps (at most 150), u_linearize.g_lane[1].u_loop.data_word[0]$_DFF_P_/CLK; 32 of 4353 pins over

Run 39 had passed it with the same tree builder; the new port buffers of the scan stitch moved the placement. Commit
c77ae02 gave release 2.1 release 1.3's tree builder changes (grade90/07_cts.patch). The clone was brought to c77ae02,
the clock tree's and later stages' results were removed, and ``make grade90_signoff`` ran again with the same
arguments, so synthesis and placement are the clean build's. The tree builder gave seven leaves more than 150 um
from their region's tap a tap of their own.

``signoff run signoff/kennet_dbe_90.toml``: SIGNOFF PASS, 29 passed. ``--release`` from 16fc9a5: SIGNOFF PASS, 30
passed, record 19 of 19, release true. Own checks: all passed. The clock check (clk_mod insertion 2.987 / 1.681 /
1.125 ns and skew 0.381 / 0.240 / 0.164 ns at ss / tt / ff), the final-layout check (50.44%, band 48 to 52%, the 38
spare flops listed without scan), views, the abstract comparison (largest difference 0.091 ns, out_valid), the scan
shift simulation (8 chains), the four-state simulation on the RTL (1,590 samples) and the netlist (1,598), the stop
and restart simulation on the RTL (178 restarts, 2,658 outputs equal to the model) and the netlist (47 restarts, 705
outputs), with clk_mod at 11.11 ns, and the overrun unit bench (288 checks, the clear-wins copy failing as
intended).

Figures of runs 42 and 43
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run 42
     - Release 2.1, run 43
   * - power: total, macros, clock, registers, combinational (mW)
     - 87.96, 36.35, 14.54, 21.00, 16.07
     - 99.62, 41.04, 16.47, 23.58, 18.53
   * - setup func, ss / tt / ff (ns)
     - +0.865 / +3.700 / +4.466
     - +0.115 / +2.420 / +3.403
   * - worst setup at ss
     - u_lms.latency_held[0] to u_lms.accumulator[18]
     - an output budget (+0.115); the LMS accumulator from u_lms.latency_held[3] +0.469
   * - hold, worst mode, ss / tt / ff (ns)
     - +0.452 / +0.158 / +0.070
     - +0.452 / +0.238 / +0.111
   * - recovery func at ss, removal func at ff (ns)
     - +6.136, +0.143
     - +4.753, +0.153
   * - clk_mod insertion / skew at ss
     - 3.013 / 0.520 ns
     - 2.987 / 0.381 ns
   * - register clock-pin slew at tt
     - 109.8 ps
     - 141.0 ps
   * - IR drop
     - 0.253% (4.56 mV)
     - 0.288% (5.18 mV)
   * - cells, utilization routed, wire
     - 27,708 synthesized, 35,013 placed, 50.34%, 1,398,057 um
     - 27,708 synthesized, 35,107 placed, 50.44%, 1,416,008 um
   * - mutants, coverage
     - 29 of 30 and 19 of 20 caught; lines 97.0%, branches 95.5%
     - the same

Both draws' survivors are the two in the settings crossing that errata case 7 catches. ``make ci`` passed on a clean
clone of 27ce91b with an empty HOME in 1,129 s, beside these runs.


Pictures
--------

``make landscape_picture`` and ``make grade90_picture`` (routed layouts) and ``make lowpower_units_picture`` and
``make portrait_units_picture`` (cells coloured by unit, clock gates black, SRAMs grey) on the four final databases:
run42_landscape.png, run43_grade90.png, run44_lowpower.png and run45_portrait.png.

.. image:: run45_portrait.png
   :width: 320

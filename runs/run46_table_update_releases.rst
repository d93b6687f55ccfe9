Runs 46 to 54: releases 1.4, 2.2, 3.2 and 4.2
==============================================

Releases 1.4, 2.2, 3.2 and 4.2 carry the table update that follows the error-power gradient, the mod reset request
that survives a reg reset, and the settings change kept pending during adaptation (run records, Table update). Each
run below is a clean clone with an empty build folder, the four builds side by side at ``NUM_CORES=4``, each with its
own source copies and ``SIGNOFF_FLAGS=--record``:

::

    make portrait_signoff  ECO_HOME=build/chain/pt/eco1 ECO2_HOME=build/chain/pt/eco2 LP_HOME=build/chain/pt/lowpower PT_HOME=build/portrait
    make lowpower_signoff  ECO_HOME=build/chain/lp/eco1 ECO2_HOME=build/chain/lp/eco2 LP_HOME=build/lowpower
    make grade90_signoff   ECO_HOME=build/chain/g90/eco1 ECO2_HOME=build/chain/g90/eco2
    make landscape_signoff ECO_HOME=build/chain/ls/eco1 ECO2_HOME=build/chain/ls/eco2 LS_HOME=build/landscape

Runs 46 to 49: the slot's sum taken out (commit 603852a)
--------------------------------------------------------

The first release runs carried the form of the update that takes each slot's sum out of its four increments, with a
host access dropping the whole slot. Release 3.2's first start (at f0d56f6, stopped when the update changed) had
also stopped at pin placement:

::

    [WARNING PPL-0092] Pin clk_mod is not placed in its constraint edge.
    [ERROR PPL-0107] Invalid pin placement.

so 0e82391 fixes clk_mod's pin on the met3 track nearest the band's centre line before the placer runs
(lowpower/22_clk_pin.patch), and run 48 continued from pin placement at that commit. Its leaf trimming script was
mended twice on run 44's clock-tree database before run 48 reached global routing (a variable read inside the
flow's procedure, and a repair that stopped with EST-0104 after the master swaps), and the mended script (ab723b4)
was copied into run 48's source copy by hand; make writes the same file from that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Result
   * - 46
     - release 1.4
     - SIGNOFF PASS, 29 passed; 92.27 mW, 32,108 cells synthesized (release 1.3: 27,708)
   * - 47
     - release 2.2
     - SIGNOFF FAIL: bench, and with it mutants, coverage and gatesim
   * - 48
     - release 3.2
     - SIGNOFF FAIL: power 82.591 mW against the 78.9 mW goal, and hold -0.003 ns at ff from mod_code[3]; the clock
       check passed, clk_mod skew 0.518 ns at ss after the leaf trimming (0.530 to 0.498 ns on global routes)
   * - 49
     - release 4.2
     - SIGNOFF FAIL: power 81.182 mW against the 78.9 mW goal

Run 47's bench item:

::

    FAIL  bench        17 of 18 items passed, 779 s
            fail run/test=reset_transfer,period_ns=11.11: BENCH FAIL 444 reference candidates still open; the bench cannot tell the implementation's timing apart (at 94290.625 ns, test reset_transfer)

The bench keeps a reference candidate for each timing that it cannot rule out, among them the slot that a host table
write takes, and merges candidates whose state is equal. With the slot's sum taken out, the four increments that a
host access may displace are nonzero whenever any lane's error difference is, so those candidates stop merging and
passed the bench's limit of 400. The same bench, built from run 47's source copy, passed with the rule without the
sum taken out and a host access dropping only its own lane (``BENCH PASS``), and still failed with the sum taken out
and a lane-only drop (440 candidates). The power rise came from the same logic: the LMS engine went from 3,857
cells and 10.79 mW in run 44 to 8,841 cells and 14.51 mW in run 48 (``scripts/power_breakdown.py``), the clock tree
from 11.71 to 12.75 mW.

The update was therefore changed (d510804): the slot's sum is no longer taken out, the increment is rounded to
nearest at table_step 14 and 15, delay line 1 no longer stores the dither, and the stages of the update pipeline load
only in the cycles that lead to an issue edge. Release 3.2's global-route stage keeps 0.15 ns more hold on the
modulator inputs, restored to the constraints' value after the stage. The locked bench passed on the common sources
and on the four source copies (release 2.2 at 11.11 ns included) before the next runs, and sign-off's mutants and
coverage on releases 2.2's and 3.2's copies passed (93.3% and 90.0% against 85%).

Runs 50 to 53 (commit 50bc371)
------------------------------

Release 1.4 (run 50), 2.2 (run 51) and 3.2 (run 52) each ended in SIGNOFF PASS, 29 passed, with every own check
passing: the clock check, the final-layout check, views, the abstract comparison, the scan shift, four-state and
stop and restart simulations on the netlist and RTL, and the overrun unit bench with its clear-wins copy failing as
intended. Release 3.2's leaf trimming changed one leaf on the global routes:

::

    clk_mod register arrivals before leaf trimming: 2.685 to 3.196 ns
    leaf trimming: 1 leaves changed, spread 0.511 -> 0.498 ns
      clk_mod_leaf_99 clkbuf_4 -> clkbuf_16

and its clock check read clk_mod's skew at 0.479 / 0.306 / 0.207 ns at ss / tt / ff (run 44: 0.605 ns at ss, the
limit 0.6 ns). During its own checks the clone was brought to 15c8aa0 for release 4.2, and a check's dependency wrote
release 3.2's source copy again: only lowpower_grt.tcl changed, to read INPUT_HOLD_EXTRA with the same 0.15 ns
default, and no stage of the flow ran again.

Release 4.2's first layout (run 53) passed sign-off but for one item, and failed the clock check:

::

    FAIL  slack        43 of 45 items passed, 698 s
            fail hold/func/tt_025C_1v80: -0.020937 ns (at least 0), mod_code[0] to u_capture.code_in[0]$_DFF_PN0_/D; 1 of 9029 endpoints miss, by 0.02094 ns in all
            fail hold/func/ff_n40C_1v95: -0.0281 ns (at least 0), mod_code[0] to u_capture.code_in[0]$_DFF_PN0_/D; 1 of 9029 endpoints miss, by 0.0281 ns in all
    FAIL  ss  func   clk_mod skew                   0.626 ns, from 2.507 ns at u_halfband.partial_carry[4]$_DFF_PN0_/CLK, limit 0.60 ns
    FAIL  ss  func   clk_mod clock slew             1 of 5044 tree pins over 0.500 ns, worst 0.503 ns at clk_mod_tap_51/A

clk_mod_tap_51's input is driven by a clkbuf_16 repeater 852 um away along the trunk, within the trunk rule's
1,100 um. The portrait build had no leaf trimming, and its global-route stage ran the low-power stage's lowered
minimum input delay without the step that restores it. Commit 15c8aa0 gives the portrait build the leaf trimming,
INPUT_HOLD_EXTRA = 0.3 ns on the inputs in that stage, and trunks of at most 800 um (portrait/22_trunk_span.patch).

Run 54: release 4.2 from the clock tree (commit 15c8aa0)
--------------------------------------------------------

The clone was brought to 15c8aa0, release 4.2's results from the clock tree on were removed, and ``make
portrait_signoff`` ran again with the same arguments, so synthesis and placement are run 53's. The leaf trimming
changed one leaf:

::

    clk_mod register arrivals before leaf trimming: 2.742 to 3.450 ns
    leaf trimming: 1 leaves changed, spread 0.708 -> 0.692 ns

``signoff run signoff/kennet_dbe-portrait.toml``: SIGNOFF PASS, 29 passed (76.93 mW, setup +0.707 ns, hold +0.096
ns: the inputs' hold is met). The clock check failed again, worse:

::

    pass  ss  func   clk_mod insertion              3.307 ns at u_lms.address_word[9]$_DFF_P_/CLK, limit 3.50 ns (late derate, port and root gate included)
    FAIL  ss  func   clk_mod skew                   0.654 ns, from 2.653 ns at u_linearize.g_lane[3].u_loop.level[7]$_DFF_PN0_/CLK, limit 0.60 ns
    FAIL  ss  func   clk_mod clock slew             1 of 5113 tree pins over 0.500 ns, worst 0.501 ns at clk_mod_tap_47/A

The shorter trunk span added repeaters and moved the whole tree about 0.11 ns later (the taps' latest arrivals
after balancing 2.842 to 3.070 ns against 2.731 to 2.954 ns in run 53), and the spread on the global routes was
already 0.708 ns before trimming, against 0.511 ns in release 3.2. One tap input still sees 0.501 ns. The remaining
own checks were stopped. Release 4.2 is not signed off; the portrait's trunk rule and tap balancing need another
attempt, and its outline, derived for release 3.0's cells, holds release 4.2's netlist at 48.34% at the floorplan
against the start check's 47.8 to 48.2%.

Figures of runs 50 to 52
------------------------

From report.json and ``make clock_check``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, run 50
     - Release 2.2, run 51
     - Release 3.2, run 52
   * - power: total, macros, clock, registers, combinational (mW)
     - 88.13, 36.35, 14.61, 21.02, 16.14
     - 99.52, 41.04, 16.30, 23.62, 18.57
     - 78.18, 31.41, 13.68, 16.15, 16.94
   * - setup func, ss / tt / ff (ns)
     - +0.779 / +3.427 / +3.964
     - +0.305 / +2.879 / +3.686
     - +0.620 / +4.120 / +4.434
   * - hold func, ss / tt / ff (ns)
     - +0.457 / +0.206 / +0.095
     - +0.327 / +0.197 / +0.117
     - +0.686 / +0.354 / +0.195
   * - clk_mod insertion / skew at ss (ns)
     - 3.010 / 0.487
     - 3.051 / 0.451
     - 3.071 / 0.479
   * - register clock-pin slew at tt
     - 116.0 ps
     - 123.6 ps
     - 142.3 ps
   * - IR drop
     - 0.254% (4.58 mV)
     - 0.293% (5.28 mV)
     - 0.229% (4.12 mV)
   * - cells, utilization routed, wire
     - 29,178 synthesized, 35,908 placed, 50.69%, 1,425,045 um
     - 29,178 synthesized, 36,293 placed, 50.76%, 1,431,933 um
     - 29,123 synthesized, 36,446 placed, 50.79%, 1,444,577 um
   * - mutants, coverage
     - 28 of 30 and 18 of 20 caught; lines 97.0%, branches 95.5%
     - the same
     - 27 of 30 and 18 of 20 caught; lines 97.1%, branches 95.5%

Release runs
------------

After runs 50 to 53's rows of runs/signoff.csv were committed (baa5518), the clone was brought to that commit and
``signoff run <configuration> --release`` ran on each of the three signed-off layouts: releases 1.4, 2.2 and 3.2
each ended in SIGNOFF PASS, 30 passed, record 19 of 19.

The layout pictures are runs/run50_landscape.png, run51_grade90.png and run52_lowpower.png (cells coloured by unit
for release 3.2).

Not checked: the new releases have not been rebuilt byte for byte, and the ECO and metal-only stages of releases
1.1 and 1.2 were not run (they run at commit 959d087).

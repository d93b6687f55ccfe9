Runs 38 to 41: the corrected releases' first full layouts
=========================================================

Runs 38 (release 1.3, ``make landscape_final``), 39 (release 2.1, ``make grade90_final``), 40 (release 3.1, ``make
lowpower_final``) and 41 (release 4.1, ``make portrait_final``) built the corrected sources of commit 92346e4 with
the release 1.3 build of 3d4f3ce, in the working tree and side by side at ``NUM_CORES=4``, each with its own source
copies (``ECO_HOME``, ``ECO2_HOME`` and, for release 4.1, ``LP_HOME`` under ``build/chain``). Each took about 45
minutes from synthesis to GDS. Their checks ran with ``make landscape_checks``, ``grade90_checks``,
``lowpower_checks`` and ``portrait_checks`` at ``NUM_CORES=4`` without ``--record``, so record fails in all four.
None is a release.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Failed besides record
   * - 38
     - kennet_dbe-landscape
     - SIGNOFF FAIL, 27 passed
     - clocks, electrical
   * - 39
     - kennet_dbe_90
     - SIGNOFF FAIL, 28 passed
     - electrical
   * - 40
     - kennet_dbe-low_power
     - SIGNOFF FAIL, 28 passed
     - clocks
   * - 41
     - kennet_dbe-portrait
     - SIGNOFF FAIL, 28 passed
     - clocks

::

    run 38  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
            fail slew/func/tt_025C_1v80: 186.61 ps (at most 150), u_cancel.code_delay[44]$_DFF_PN0_/CLK; 47 of 4353 pins over
    run 39  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
    run 40  fail slew/func/tt_025C_1v80: 152.19 ps (at most 150), u_halfband.g_even_slice[43].bits[3]$_DFF_PN0_/CLK; 8 of 4133 pins over
    run 41  fail slew/func/tt_025C_1v80: 156.34 ps (at most 150), u_halfband.g_slot[6].g_row[0].first_term[22]$_DFF_PN0_/CLK; 52 of 4133 pins over

The shift-mode slew items failed on the same pins. Every other item passed, the bench on every build's RTL (18 of
18 items) among them.

Causes
------

- scan_out[1] (runs 38 and 39): scan_out_gate_1, the and2_4 that passes the chain end in test mode, drove the port
  itself. The stitch adds buf_8 repeaters only where the chain end lies more than 1,000 um from its pin, and this
  chain's end lay nearer. Release 2.0's chain ends all lay farther.
- Run 38: all 47 pins are the registers of clk_mod_leaf_22 (u_cancel.code_delay). The leaf itself is a clkbuf_16
  with 0.17 pF and adds 20 ps, but its input comes at 164 ps from clk_mod_tap_5, whose eight leaves include
  clk_mod_leaf_19, one SRAM read register 270 um away (u_linearize.g_lane[1].u_loop.data_word[31]); the tap's input
  is at 101 ps. The tree builder's k-means also left leaves of 1 to 47 registers under that tap.
- Run 40: the eight registers of u_halfband.g_even_slice[43] stand up to 59 um from their gate, a sdlclkp_4, which
  reaches 152 ps from a 114 ps input.
- Run 41: u_halfband.g_even_slice[64] and [67], with registers 91 and 104 um from their gates (the flow pulls only
  those beyond 100 um), and clk_mod_leaf_159, a leaf of 36 halfband registers at 156 ps from an 89 ps input.

Figures
-------

From each run's report.json (ss corner for setup, ff for hold):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Synthesized cells
     - Wire (um)
   * - 38
     - +0.765
     - +0.100
     - 87.46
     - 27,708
     - 1,396,298
   * - 39
     - +0.243
     - +0.129
     - 98.89
     - 27,708
     - 1,408,380
   * - 40
     - +0.753
     - +0.183
     - 78.35
     - 27,848
     - 1,428,058
   * - 41
     - +0.893
     - +0.125
     - 76.74
     - 27,848
     - 1,513,761

Changes for the next run (commit 379c5db)
-----------------------------------------

- The scan stitch puts at least one buf_8 repeater between every scan_out gate and its port (grade90/04_flow.patch,
  read by releases 1.3, 2.1, 3.1 and 4.1).
- Release 1.3's tree builder gives a leaf more than 150 um from its tap a tap of its own, and splits a leaf of more
  than 24 sinks again (landscape/03_cts.patch).
- Releases 3.1 and 4.1 move a register group's register more than 50 um from its gate beside it after global
  placement (lowpower/21_gate_pull.patch); release 4.1 also splits leaves of more than 24 sinks
  (portrait/21_cts_leaves.patch). Release 3.1's power had 0.55 mW left under its goal, so its tree builder is
  otherwise unchanged.

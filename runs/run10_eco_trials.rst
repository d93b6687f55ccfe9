Run 10: release 1.1 ECO trials
==============================

The ECO stage was brought up on run 9's build (release 1.0, commit 24bcf5c) from the working tree, one trial at a
time, with ``eco/patch.tcl`` on 1.0's ``6_final.odb``. Each trial decided one part of the stage. None of them is a
sign-off; the figures of release 1.1 are run 11's.

Changed registers
-----------------

The patched RTL synthesized with 1.0's settings has 27,670 cells against 1.0's 27,875. Comparing the mapped
netlists cone by cone marked 1,549 registers as changed, because ABC restructures the whole netlist after any
edit. Mapping both RTL versions to Yosys's own gates without ABC marked 42: the 16 data inputs of
``u_regs.reg_rdata[15:0]``, 10 new flops and the 16 revision tie cells. ``eco/cone_patch.py`` then takes 266 cone
cells from the patched netlist::

    cone_patch: 42 changed registers, 10 new and 16 released flops to re-drive, 266 cone cells

Placement and repair
--------------------

The first trial placed the new flops at the mean of their neighbours, up to 523 um from the nearest flop of their
clock, so each flop now moves to the nearest released flop of its clock tree first (3 to 13 um from it afterwards).
Repairs on parasitics estimated from the global routes stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_30795_/Y' and net '_03901_' ... found route to 1 pins, expected 2

because 1.0's guides are stale where its flow buffered nets after global routing, and their estimates read the
removal of released reset synchronizers up to 0.47 ns short, which sign-off had passed. The repairs now run on 1.0's
extracted parasitics for the released nets and placement estimates for the new ones, twice, since legalization
moved piled-up repair buffers by up to 159 um. Nets without a new cell are held.

The session reads 34 released hold endpoints short, among them reg_wdata to ``u_regs.cmd_wdata`` in the shift mode
by 0.26 ns, which run 9's sign-off passed. The hold repair stopped at the first of them that it could not change and
left the new endpoints unrepaired, so those 34 get a hold false path in the repair session only. The same session
still reads three new shift-mode endpoints at the slow corner short (``u_regs.reg_rdata[3]`` at -0.78 ns), which
the repair, working at the fast corner, does not reach. Sign-off judges them (run 11).

Routing
-------

Four ways of routing only the touched nets were tried, and none converged:

1. ``global_route -start_incremental`` before the edits and ``-end_incremental`` after stripping the touched nets'
   wires stopped with a segment fault in ``grt::GlobalRouter::updateDirtyRoutes``.
2. A plain ``global_route`` routes only nets without wires and counts no released wire as usage. With the flow's
   layer adjustments it ended with 394 overflows around the register block, and with none after the adjustments
   were set to 0 (753 nets).
3. The detailed router on those guides stopped with ``[ERROR DRT-1231] Pin
   u_cancel.previous_difference\[12\]$_DFF_PN0_/RESET_B does not have access point`` on a net the patch had not
   touched, with no new cell within 3 um. With that net's wires removed as well it ran all 64 iterations and ended
   with 1,236 violations (1,039 shorts, 195 spacing), most of them between x = 1,100 and 1,500 um and y = 400 and
   600 um, where the new read cone lies. ``repair_antennas`` then stopped with a segment fault in
   ``grt::RepairAntennas::setDiodeLoc``.
4. Incremental global routing with 1.0's guides as usage (start before the edits, end before stripping) gave the
   detailed router 7,446 violations at its first iteration; it was stopped.

Release 1.1 is therefore routed again as a whole by the flow's own stages (5_1_grt, 5_2_route, 5_3_fillcell) with
1.0's settings, on the patched placement with every cell in place (trial 5). Global routing of all 32,958 nets
ended with no overflow and a worst setup slack of -0.00 ns in the flow's own report, and the detailed router reached
0 violations after 16 iterations and two antenna rounds (36 minutes on 10 threads, beside another build). The antenna repair fault came back on that
database and went away once 1.0's 2,160 antenna diodes, which belong to its routes, were removed before routing;
the repair then inserted 1,104 diodes in five rounds in a test session.

Trial 5 went through finishing, and its layout was signed off on the release 1.1 configuration from the working
tree (``signoff run signoff/kennet_dbe-eco1.toml``, without goals on the frozen figures)::

    FAIL  frozen       5 of 6 items passed, 151 s
            fail clock_tree: 47 changes: clk_mod_leaf_141 (was sky130_fd_sc_hd__clkbuf_16 on clk_mod_tap_24.X at 1152.3 462.4 R0, is ... at 1164.26 465.12 MX), ...
    FAIL  electrical   12 of 19 items passed, 246 s
            fail slew/func/ss_100C_1v60: 6 pins over; worst eco1_32891/C1 2.593 ns (at most 0.75), eco1_32890/Y 2.593 ns (at most 0.75)
    FAIL  clocks       14 of 16 items passed, 351 s
            fail slew/func/tt_025C_1v80: 187.28 ps (at most 150), u_crc.u_out_reset.stage2$_DFF_PN0_/CLK; 7 of 4340 pins over
    SIGNOFF FAIL kennet_dbe-eco1 (not signed off): 27 passed; failed: frozen, clocks, electrical, record

Equivalence with the resynthesized patched RTL, crossings (11 entries), the bench (18 runs), gate-level simulation,
DRC, LVS, IR drop and every slack passed. The shift-mode hold at ss was +0.550 ns, so the -0.78 ns that the patch
session read on ``u_regs.reg_rdata[3]`` did not stand at sign-off. The three failures had three causes:

- The clock buffers were still PLACED, and the pin-buffer legalization ahead of detailed routing moved 47 of them
  (clk_mod_leaf_141 by 12 um). The patch stage now locks every cell.
- eco1_32890, a nor2_1 of the new cone, drives a221oi_2 184 um away; the flow's repairs after global routing were
  skipped in this trial, and they now run.
- Routing every net again raised a clk_out leaf to 187 ps at tt, against 146 ps in run 9 and sign-off's 150 ps.
  Clock nets that the patch did not touch now keep release 1.0's wires.

Frozen figures of trial 5: 875 cells added, 194 removed, 102 resized, 516 moved, 15,397 nets rerouted.

Review and testbench findings
-----------------------------

The review of the change found E1 to E9 and the first version of test=overrun E10 and E11 (design review table).
E1 changed the RTL patch: the clear acknowledge's synchronizer resets to high. The others changed the interface
text, and the bench follows the text.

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
1.0's settings, on the patched placement with every cell in place. Global routing of all 32,958 nets ended with no
overflow and a worst setup slack of -0.00 ns in the flow's own report. The antenna repair fault came back on that
database and went away once 1.0's 2,160 antenna diodes, which belong to its routes, were removed before routing;
the repair then inserted 1,104 diodes in five rounds in a test session.

Review and testbench findings
-----------------------------

The review of the change found E1 to E9 and the first version of test=overrun E10 and E11 (design review table).
E1 changed the RTL patch: the clear acknowledge's synchronizer resets to high. The others changed the interface
text, and the bench follows the text.

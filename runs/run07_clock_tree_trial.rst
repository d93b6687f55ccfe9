Run 7: clock trees for a clock-path slew limit, crossings by RTL name
=====================================================================

Run 7 was a trial from the working tree on top of 1757294, with the changes that then landed in db28e3a and
7cc67fd. It ran synthesis, placement and the clock tree several times, and routing once, to judge the clock trees
before a recorded run. It was not signed off.

Causes
------

Run 6 read 0.656 ns at ss on the clk_mod tree, at antenna diodes on clock nets, and the constraints set no
clock-path limit. Every trunk was one net from its buffer beside the root gate to its tap, up to 2 mm long. A
clkbuf_16 driving 2,083 um of trunk put 0.586 ns on clk_mod_tap_44/A. The trunks of early taps ended on a delay cell
(clkdlybuf4s15_1, gate area 0.213 um2, a quarter of a clkbuf_16's), and the repair hung up to 23 diodes on one such
net. Run 6's final layout has 120 diodes on 20 clock nets. Checked against the new 0.5 ns limit, it fails::

    FAIL  ss  func   clk_mod clock slew             60 of 5079 tree pins over 0.500 ns, worst 0.656 ns at ANTENNA_935/DIODE
    FAIL  ss  shift  scan_clk clock slew            60 of 5427 tree pins over 0.500 ns, worst 0.656 ns at ANTENNA_935/DIODE
    clock tree check: 2 of 4 sessions failed

Run 5's crossings failure (run record 5) came from two registers that only the netlist names::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_out_fifo.out_data[9] (clk_out) to scan_out[7]
         (clk_mod), u_out_fifo.write_pointer[3] (clk_mod) to u_out_fifo.u_write_gray_sync.stage1[3] (clk_out)

That line is the reason for the RTL change in db28e3a. The Gray registers of the output FIFO are now written in
processes of their own with a keep attribute, and so is each synchronizer. Synthesis of run 7 kept write_gray[3] and
read_gray[3] and folded the binary pointers' top bits into them instead, at the same flop count (4,326). The scan
stitching puts the gated clk_mod domain last, so every chain ends on a clk_mod register and the "other" crossing
entry is gone.

Trials
------

Repeaters every 600 um (76 of them) put the latest tap at 3.438 ns against 2.895 ns in run 6, and setup slack after
the tree at +0.15 ns against +1.04 ns, because each repeater costs about 0.4 ns at ss::

    clk_mod_tap_0: clkbuf_8, input clkdlybuf4s50_1, 0.551 ns from the latest tap at 3.438 ns

With repeaters every 1,100 um at most and the delay cells moved to the start of each trunk, the latest tap came at
3.006 ns and setup after the tree at +0.55 ns. The routed layout of that tree had 21 diodes on 19 clock nets, one
on most, and its worst tree pin read 0.357 ns at ss. Its skew failed::

    FAIL  ss  func   clk_mod skew                   0.624 ns, from 2.458 ns at u_halfband.partial_sum[15]$_DFF_PN0_/CLK, limit 0.60 ns

The balancing had misjudged its trials. A trial without a cell left the unused cells on the root nets, about a dozen
loads each, and read clk_mod_tap_36 0.34 ns late. Five extra clkbuf_16 inputs on each root net alone moved a leaf by
0.075 ns. Single-cell trials read about 0.13 ns late, because the unused second cell loaded the weak first cell. Each
cell's input is now connected only while the cell is in use, and the trial without a cell is the state measured
before any cell is added. Tap sizes of clkbuf_16 and clkbuf_8 fill the step below the fastest cell, and a clkbuf_8
tap is taken only while its leaves see at most 0.40 ns, since one read 0.478 ns.

Figures after the clock tree, with parasitics estimated from placement (scripts/clock_tree_check.tcl with
CLOCK_CHECK_PARASITICS=placement, ss):

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest tap
     - clk_mod insertion
     - clk_mod skew
     - Worst tree pin
     - Setup after the tree
   * - run 6
     - 2.895 ns
     - 2.999 ns
     - 0.285 ns
     - 0.694 ns
     - +1.04 ns
   * - 600 um repeaters
     - 3.438 ns
     - 3.559 ns
     - not read
     - not read
     - +0.15 ns
   * - 1,100 um, first balancing
     - 3.006 ns
     - 3.175 ns
     - 0.593 ns
     - 0.381 ns
     - +0.55 ns
   * - 1,100 um, trials corrected
     - 3.006 ns
     - 3.103 ns
     - 0.343 ns
     - 0.380 ns
     - +0.67 ns

The 600 um row's insertion is the latest register clock pin read with OpenSTA on that database before it was
replaced, and its skew and slew were not read.

Routing of the 1,100 um tree with the first balancing: no global-route overflow (met1 22.9%, met2 21.3%, met3 14.4%,
met4 7.8%), setup +0.041 ns after repair at global route, detailed routing 26.5 minutes on 8 threads.

Shift-mode hold
---------------

Run 6 signed off shift-mode hold at ff at +0.043 ns on u_regs.u_count_sync.stage1[7], a path from
u_crc.standby_count_gray[7] on the aon branch to the register branch, which shift mode times on one clock. The
repair after the tree had reached it: with the placement estimate it read exactly +0.100 ns, the repair margin. The
routed layout took back 57 ps. The launching flop had been resized to sdfrtp_2 after the repair (32 ps faster), the
two branches shared 14 ps less common path, and the library hold time grew by 9 ps. The clock arrivals at both flops
fell by the same 0.21 ns. The shift-mode repair margin is now 0.16 ns.

Not checked
-----------

The corrected balancing was built only to the clock tree in this trial. Its routed figures are those of run 8.

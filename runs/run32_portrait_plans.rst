Run 32: the portrait derivative's macro plans, to global routing
================================================================

Each plan ran ``make portrait_grt MACRO_PLAN=<plan> NUM_CORES=7`` in a build folder of its own (two side by side),
from one synthesis of the portrait source copy (REVISION 0x0400), with the flow of the full run: the outline of
1,429.68 x 2,108.00 um, release 3.0's clock tree, spare groups and scan stitching, and the hold repair with 0.25 ns on
the modulator inputs only. The tables stand in every plan in rows of two along the south (MX) and north (R0) core
edges; the plans place the two delay lines. Figures are from each run's flow log: the latest clk_mod tap after the
tap balancing (placement estimate with the fitted layer values, 4_1_cts.log), the worst setup slack at ss after
the post-clock-tree repair and after the shift-mode hold repair (placement estimate), global routing's final
congestion report (5_1_grt.log), and the worst setup slack at ss on the global routes before their repair.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 14 14 14

   * - Plan
     - Delay lines (lower left corners, um)
     - Latest tap
     - Setup after the tree
     - Overflow
     - Wire length
   * - east
     - x = 879.52, 60 um from the east core edge; u_delay0 MX at y = 576.2, u_delay1 R0 at y = 1,135.1
     - 3.064 ns
     - +0.27, +0.24 ns
     - 2,740 gcells in the 25th round's report; stopped
     - (not reached)
   * - centre
     - x = 474.72, in the middle of the band; same rows
     - 2.981 ns
     - +0.22, +0.19 ns
     - 550 (met3 460) after 30 rounds; GRT-0116
     - 2,403,891 um
   * - edge, 150 um centre gap
     - x = 929.66, the halo reaching the east core edge; u_delay0 MX at 576.2, u_delay1 R0 at 1,135.1
     - 2.922 ns
     - +0.66, +0.38 ns
     - 101 (met4 97); GRT-0116
     - 1,974,338 um
   * - edge flipped, 150 um
     - as edge, u_delay0 R0 and u_delay1 MX (port 1 rows facing the centre line)
     - 2.951 ns
     - +1.10, +0.37 ns
     - 85 (met4 71); GRT-0116
     - 1,975,221 um
   * - **edge, 148 um** (chosen)
     - x = 929.66; u_delay0 MX at 576.2, u_delay1 R0 at 1,128.2
     - 2.943 ns
     - +0.23, +0.24 ns
     - 0
     - 1,966,527 um; setup -0.309 ns before repair, +0.038 ns after (u_lms.accumulator[21])
   * - edge flipped, 148 um
     - as edge flipped, u_delay1 at 1,128.2
     - 2.918 ns
     - +0.97, +0.82 ns
     - 0
     - 1,972,061 um; setup -0.408 ns before repair (u_lms.accumulator[18])

What each showed:

- **east**: the placer filled the 60 um channel east of the delay lines (the delay lines' port 1 address pins and the
  output formatter's east pins draw cells there), and every net from that channel to the band crosses a delay line,
  over which no horizontal layer is left. The overflowed gcells lie over the delay lines (x 1,000 to 1,400 um, y 600
  to 1,300 um). The run was stopped in its second round of congestion iterations. Picture:
  runs/run32_portrait_east_placed.png.
- **centre**: the logic splits west and east of the stack. The overflow sits in the 106 um channels between the
  delay lines' port 1 rows and the tables' port 0 rows (x 600 to 900 um, y 450 to 550 and 1,500 um), where both
  macros' read data meet: u_lms.regressor_rdata (32 of 91 reported gcells), the update loops' port0_rdata (23),
  u_linearize.entry (16). Picture: runs/run32_portrait_centre_placed.png.
- **edge, 150 um**: no cell stands east of the delay lines, and the logic sits west of them in one block. The
  remaining overflow is the gcell row y = 1,531.8 to 1,538.7 um, which holds the upper delay line's top edge
  (1,532.6 um) and its read registers' pins (capacity 0, usage 1, u_lms.regressor_rdata). The lower delay line's top
  edge sits at the same offset on the 6.9 um grid (973.7 um) without overflow. Two global-routing experiments on
  this run's clock-tree database moved the upper delay line alone by one gcell, without laying the grid again:
  6.9 um down gave no overflow, 6.9 um up gave 107 at its new top edge. The flipped orientation overflowed in the
  same gcell row.
- **edge, 148 um**: the centre gap target of 148 um puts the upper delay line one 6.9 um step lower (its top edge
  at 1,525.7 um; the gap between the port 0 rows is 154.5 um) and global routing ends without overflow in both
  orientations.

The edge plan with port 0 rows facing the centre line is chosen: no overflow, the shortest wire length, the better
setup on the global routes (-0.309 against -0.408 ns before repair), and a latest tap within 25 ps of the flipped
orientation's. The full run (run 33) continues this trial's database from global routing. Its placement:
runs/run32_portrait_edge_placed.png (cells blue, flops green, clock cells red, macros grey, the die frame black).

The floorplan check on this plan's floorplan database (``make portrait_start_check``) passes with 47.99% at the
start (cells 238,640, taps 28,103, macros 1,144,275 um2 over 2,940,430 um2), the outline, the slot goal and the
macros at their planned corners; on the east trial's floorplan database it fails both delay lines' positions. The
placed check passes with 49.08% and 31 spare groups' flops listed without scan.

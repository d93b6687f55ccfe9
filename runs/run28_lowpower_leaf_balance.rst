Runs 28 and 29: leaf balancing and the scan_out port buffer
===========================================================

Run 28 was a clean clone of 672c698 with an empty build folder, ``make lowpower_signoff NUM_CORES=10
SIGNOFF_FLAGS=--record``. Against run 27 it ended every scan chain on a port buffer beside its pin and balanced the
leaves after the taps: 101 leaves whose registers came more than 0.05 ns before their tap's latest register tried
smaller buffers, and 36 became clkbuf_8 and 29 clkbuf_4. The clock check passed (clk_mod insertion 3.136 ns and skew
0.564 ns at ss, against 0.658 ns in run 27), the port buffer item passed, and power came to 76.94 mW. Two items
failed::

    FAIL  slack        43 of 45 items passed
            fail hold/func/tt_025C_1v80: -0.070584 ns (at least 0), mod_code[5] to u_capture.code_in[5]
            fail hold/func/ff_n40C_1v95: -0.072733 ns (at least 0), mod_code[5] to u_capture.code_in[5]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 155.44 ps (at most 150), u_linearize.g_lane[2].u_loop.previous_level[8]/CLK; 8 of 4120 pins over

The leaf balancing delayed the registers near the modulator pins, and their input paths, repaired after the clock
tree with 0.1 ns in hand against the placement estimate, came out 0.07 ns short on the routed layout. The gate of
previous_level's upper byte in lane 2 stood 121 um from its farthest register (57 um across its eight registers), and
those registers saw up to 155 ps of clock slew at tt. Across the build's gates the registers of one gate spanned 45
um at the median and 107 um at most.

Run 29, a clean clone of 69e57e7, balanced both steps with the clock nets read on run 23's fitted layer values and
each leaf against the latest tap: 163 early leaves, of which 41 became clkbuf_8 and 22 clkbuf_4. It was stopped
after its clock tree, once run 28 had shown the hold and slew faults that it would repeat.

Run 30 takes both fixes: each register group's gate is moved to the middle of its registers after global
placement, and the hold repair after the clock tree keeps 0.25 ns in hand.

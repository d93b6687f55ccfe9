Runs 26 and 27: tap split, byte gates and no power recovery
===========================================================

Run 26 was run 25's source copy with the first tap split (a region over 12 leaves and gates split once among more
taps), in build/lp3 at NUM_CORES 5. Its clock tree put the latest tap at 3.210 ns before balancing (run 25: 3.245
ns), because k-means leaves the parts uneven: one east tap still drove 4 leaves and 16 gates. It was stopped after
detailed routing, and the split now repeats until every tap is within the bound.

Run 27 was a clean clone of ddc921d next to the locked limits, with an empty build folder, in which ``make
lowpower_signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` ran the whole build. Against run 25 it had one gate per byte
of a halfband sample (105 halfband gates), taps split until each drives at most 12 leaves and gates (57 taps), and
no power recovery. Part of it ran beside CI and the rebuild of the earlier releases.

Sign-off::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        6 of 6 items passed
    figures: ... power_mw=77.438 ...
    SIGNOFF FAIL kennet_dbe-low_power (not signed off): 28 passed; failed: electrical

Hold, the clock-pin slew and the slew of run 25 passed, so power recovery had caused those. The clock tree's latest
tap before balancing fell to 3.081 ns (run 25: 3.245 ns, release 1.2: 3.006 ns).

Two faults were left:

- scan_out[1]'s chain ends 546 um from its pin, so the stitch put no repeater on it and its and2_4 gate drove the
  port. In runs 16 to 21 every chain end had a repeater, or a buffer that repair had added. The stitch now ends
  every chain on a buf_8 beside its pin.
- ``make clock_check`` failed clk_mod's skew at ss: 0.658 ns against 0.60 ns, from u_lms.line_read_late[1] at 2.523
  ns, which k-means had left alone on its leaf (clk_mod_leaf_178, fanout 1), under a tap that was balanced on a
  register behind a gate. Insertion was 3.182 / 1.767 / 1.165 ns at ss / tt / ff and skew 0.372 ns at tt. After
  the tap balancing, a leaf whose registers arrive more than 0.05 ns before its tap's latest now takes a smaller
  clock buffer or a delay buffer, whichever brings it nearest without passing the latest, within 0.20 ns of leaf
  slew at ss.

The other own checks passed: the final-layout check (49.88%), views, the abstract comparison, the scan shift with
its capture step, the four-state and stop and restart simulations on RTL and netlist, and the overrun unit bench.

Power fell by 1.1 mW less than in run 25 (77.44 against 76.34 mW), the cost of dropping power recovery and of the
eight more halfband gates and twelve more taps.

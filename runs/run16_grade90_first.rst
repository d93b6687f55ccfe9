Run 16: 90 MHz grade, first full layout
=======================================

.. image:: run16_grade90.png
   :width: 480

Run 16 ran the grade's flow to GDS and sign-off in the development build at ``NUM_CORES=10`` (``make
grade90_signoff``), on 5f2be67: release 1.2's RTL with REVISION 0x0200, no other RTL change, and the settings of run
15 with the spare groups' supply fix. Placement restarted from global placement; synthesis and the floorplan were run
15's. The picture shows cells blue, scan flops green, clock gates, clock muxes and tie wrappers red, and the macros
grey. The flow to GDS took about 25 minutes.

Sign-off met every timing item at 11.11 ns, and failed on the scan outputs::

    FAIL  electrical   15 of 19 items passed, 109 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst scan_out[1] 1.256 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 111 s
    FAIL  gatesim      12 of 24 items passed, 235 s
            fail final/test=workload,period_ns=11.11: fails from seed1, seed2, seed3, ones: BENCH FAIL scan_out
            10000001 in functional mode (at 16.805 ns, test workload) ...
    ERROR power        0 of 1 items passed, 248 s
    PASS  lvs          10 of 10 items passed, 368 s
    PASS  drc          3 of 3 items passed, 610 s
    SIGNOFF FAIL kennet_dbe_90 (not signed off): 25 passed; failed: gatesim, power, ir, electrical, record; not
    applicable: frozen, rebuilt, levels, faults

Causes and fixes
----------------

The grade's scan stitching was release 1.0's, which drives each scan_out from its chain's last flop through a
buffer. Release 1.2 gates scan_out with test_mode, and the locked bench checks that it is low in functional mode, so
the gate-level bench failed in all 12 tests, and the power and IR items, which run the workload on the netlist,
could not run. The stitch now drives each scan_out from an and2_4 whose other input is test_mode behind its port
buffer.

Chain 1 ends 2.2 mm from its pin. The flow's repairs left that net on one buf_16 with 1.256 ns of slew at the pin.
Chain ends more than 1,000 um from their pins now get buf_8 repeaters at most 1,000 um apart (chains 1 and 6 two,
chains 0, 2, 3, 4 and 7 one, chain 5 none).

Both fixes went into run 17, which restarted from detailed placement. The other own checks were stopped after
sign-off.

Timing
------

Worst slack in ns from sign-off's sta.tsv of each mode and corner. Setup includes the output and latch rows, hold
the hold rows alone; the shift mode has no removal rows.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func ss
     - +0.128
     - +0.581
     - +4.796
     - +0.498
   * - func tt
     - +2.614
     - +0.248
     - +7.489
     - +0.256
   * - func ff
     - +3.528
     - +0.124
     - +8.599
     - +0.158
   * - shift ss
     - +1.852
     - +0.581
     - +10.555
     -
   * - shift tt
     - +3.325
     - +0.248
     - +10.787
     -
   * - shift ff
     - +3.892
     - +0.124
     - +10.889
     -

The five worst setup paths at ss (func):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoint
     - Startpoint
     - Unit
   * - +0.128
     - u_crc.u_standby_sync.q/SCD
     - scan_in[0]
     - scan input, functional budget
   * - +0.157
     - u_cic.pair[9]/SCD
     - scan_in[5]
     - scan input, functional budget
   * - +0.354
     - u_lms.accumulator[20]/D
     - u_lms.latency_held[1]/Q
     - LMS engine
   * - +0.368
     - u_lms.accumulator[16]/D
     - u_lms.latency_held[1]/Q
     - LMS engine
   * - +0.403
     - u_lms.accumulator[21]/D
     - u_lms.latency_held[1]/Q
     - LMS engine

mod_dither[3] follows at +0.406 ns and the halfband's worst, ``u_halfband.partial_sum[14]``, at +0.610 ns.
Sign-off's register clock-pin slew figure at tt was 117.4 ps, utilization 50.42% routed, 35,264 cells placed.

Run 23: parasitic estimates against the slow-corner extraction
==============================================================

The flow repairs timing against two estimates of the wires: the placement estimate in the post-CTS hook
(flow/post_cts.tcl) and the global-route estimate in the global route stage. Both take their layer and wire values
from the platform's setRC.tcl. Run 23 compared both with the extraction that sign-off times against (OpenRCX, the
PDK's max rules, with sign-off's cut resistances) on release 2.0's final layout, 6_final.odb of run 21. The
global-route estimate was made on the same placement, routed again with the settings of flow/route.tcl, because
the router keeps every net that the detailed router has wired. Slack is the functional mode at ss with the 90 MHz
grade's constraints, read once the parasitics are in, as sign-off reads them::

    CORRELATION_ODB=build/grade90/flow/results/sky130hd/kennet_dbe/grade90/6_final.odb \
    CORRELATION_DIR=correlation/before MACRO_VIEWS=build/grade90/flow/macros \
    openroad -no_init -no_splash -threads 4 -exit scripts/parasitic_correlation.tcl

The extraction read a worst setup slack of +0.148 ns, equal to sign-off's func ss figure in run 21. Each session
took under two minutes.

Cause
-----

On nets of 100 um and more the platform's values are close. The global-route estimate reads a median of 1.047 times
the extracted capacitance there, and the placement estimate 0.910. The large error is on short nets. Nets under 50
um of global-route length (26,391 of 33,101) read 1.84 times the extracted capacitance, because the global routes
run between gcell centres. They are 2.76 times as long as the detailed routes on nets of under 10 um detailed length
(16,435 nets) and 1.47 times on nets of 10 to 50 um, while per micron the estimate is about 10% below the
extraction. Layer values cannot correct that length, so a scale on them that fits the short nets would put every
long net far off.

Resistance is low in the platform's values. Its met1 and met2 take 0.893 ohm/um, and the max rules give
1.665 ohm/um at minimum width (met3 and met4 0.157 against 0.232 ohm/um). Its via3 and via4 are 0.377 and
0.0058 ohm, where sign-off extracts with 3.41 and 0.38 ohm. set_layer_rc writes the cut values into the
database, so the flow's own extraction in final.tcl takes them too.

Fix
---

lowpower/layer_rc.tcl, read after setRC.tcl, sets the corrected values. Each layer's share comes from the
extractor: capacitance per micron from a fit of the extracted capacitance on the detailed-route lengths of the
long nets (0.173, 0.147, 0.205 and 0.181 fF/um on met1 to met4, and 0.118 fF a pin), resistance from the rules.
One common factor each (0.938 for capacitance, 0.744 for resistance, with the cuts at sign-off's values) then
brings the median of the global-route estimate over extraction to 1 on the nets from 100 um. The signal wire of
the placement estimate is fitted the same way on the long signal nets, with the via stack that the estimate puts at
each pin held at its own value. The placement estimate gives clock nets the signal wire values too, so the clock
wire is not fitted and copies the corrected met3.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance, pF/um
     - Over setRC.tcl
     - Resistance, kohm/um
     - Over setRC.tcl
   * - met1
     - 1.622e-4
     - 0.941
     - 1.238e-3
     - 1.386
   * - met2
     - 1.375e-4
     - 1.010
     - 1.238e-3
     - 1.386
   * - met3
     - 1.923e-4
     - 0.895
     - 1.727e-4
     - 1.102
   * - met4
     - 1.701e-4
     - 1.149
     - 1.727e-4
     - 1.102
   * - signal wire
     - 1.923e-4
     - 1.115
     - 1.716e-3
     - 1.921

The same command with ``CORRELATION_RC=lowpower/layer_rc.tcl`` and ``CORRELATION_DIR=correlation/after`` checks
the values. Its own fit then comes out between 0.998 and 1.001 of the values applied::

    global_route     -0.147     -0.242 -0.60..0.10          532     2000
    placement        -0.112     -0.002 -0.29..0.13         1308     2000

Ratios are per-net medians of estimate over extraction, long nets from 100 um and short nets under 50 um of
global-route length. Slack figures are at ss. The endpoints are the 2,000 worst of the extraction, and a
difference is the estimate's slack less the extraction's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - global route, capacitance, long nets
     - 1.047
     - 0.999
   * - global route, resistance, long nets
     - 0.861
     - 1.001
   * - global route, capacitance, short nets
     - 1.837
     - 1.753
   * - global route, worst setup slack (extraction +0.148 ns)
     - -0.256 ns
     - -0.147 ns
   * - global route, median slack difference (5 to 95%)
     - -0.343 ns (-0.71 to +0.06)
     - -0.242 ns (-0.60 to +0.10)
   * - global route, endpoints within 0.1 ns
     - 377
     - 532
   * - placement, capacitance, long nets
     - 0.910
     - 1.011
   * - placement, resistance, long nets
     - 0.566
     - 0.985
   * - placement, worst setup slack
     - +0.008 ns
     - -0.112 ns
   * - placement, median slack difference (5 to 95%)
     - +0.096 ns (-0.13 to +0.33)
     - -0.002 ns (-0.29 to +0.13)
   * - placement, endpoints within 0.1 ns
     - 827
     - 1308

Unchecked
---------

The flow does not read the hook yet, and no build has run with it, so its effect on repair, buffer count and power
is not measured. The global-route estimate stays 0.24 ns harsher than the extraction at the median, because the
short-net length is left as it was. The placement estimate was optimistic before and is now about right at the
median, so post-CTS repair will work on more endpoints. The fit covers one layout and the slow corner only. The tt
and ff corners and the nom and min rules were not compared. The estimate was compared on a fresh global route of
the final placement, not on the guides that the flow's own global route stage saved. The flow's global route
report of run 21 read -0.13 ns worst slack over both of its corners, and the gap measured here between the
global-route estimate and the extraction is 0.40 ns at ss.

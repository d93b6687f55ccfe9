# Read after the platform's setRC.tcl. The values bring the global-route and placement estimates to the slow
# corner's extraction (OpenRCX max rules) on nets from 100 um, as scripts/parasitic_correlation.tcl fitted them on
# release 2.0's final layout in run 23. Each comment gives the new value over the platform's.

# routing layers, pF/um and kohm/um
# capacitance 0.941, resistance 1.386
set_layer_rc -layer met1 -capacitance 1.622e-04 -resistance 1.238e-03
# capacitance 1.010, resistance 1.386
set_layer_rc -layer met2 -capacitance 1.375e-04 -resistance 1.238e-03
# capacitance 0.895, resistance 1.102
set_layer_rc -layer met3 -capacitance 1.923e-04 -resistance 1.727e-04
# capacitance 1.149, resistance 1.102
set_layer_rc -layer met4 -capacitance 1.701e-04 -resistance 1.727e-04

# cuts, kohm
# These are the cut resistances that sign-off extracts with. The platform's via3 and via4 are 9 and 66 times
# lower, and set_layer_rc also writes them into the database, where the flow's own extraction reads them.
set_layer_rc -via mcon -resistance 9.3e-03
set_layer_rc -via via -resistance 4.5e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03

# placement estimate
# capacitance 1.115, resistance 1.921 over met1
set_wire_rc -signal -capacitance 1.923e-04 -resistance 1.716e-03
# The placement estimate gives clock nets the signal values, so the clock wire is not fitted and takes the
# corrected met3 as before (capacitance 0.895, resistance 1.102).
set_wire_rc -clock -layer met3

# Flow settings of the low-power 80 MHz build (release 3.0). make lowpower_src copies this file into the build's
# source copy as flow/lowpower.mk, beside release 1.0's flow/config.mk, which it includes; only the settings below
# differ (specification, Low-power build).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# REVISION's per-bit tie cells and the spare groups, designed in as in release 2.0
export PRE_FLOORPLAN_TCL = $(flow_dir)/grade90_ties.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/grade90_spares.tcl
export SPARE_PITCH = 200

# the antenna stage after the router's repair rounds
export POST_DETAIL_ROUTE_TCL = $(flow_dir)/antenna_eco.tcl

# global route: the layer values fitted to the extraction. Power recovery after global routing is not used: in run
# 25 it resized 2,564 cells against the global-route estimate, and sign-off then failed hold at two modulator
# inputs, where a hold buffer had become a buf_2, one slew and two scan_out port buffers.
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/lowpower_grt.tcl

# clk_mod leaf trimming on global-route parasitics, for release 3.2's skew (specification, Releases 1.4, 2.2, 3.2
# and 4.2)
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/lowpower_leaf_trim.tcl

# hold repair after the clock tree keeps 0.25 ns in hand, not 0.1 ns: the leaf balancing delays the registers near
# the modulator pins, and their input paths, repaired with 0.1 ns against the placement estimate, missed hold by
# 0.07 ns at tt and ff on the routed layout (run 28)
export HOLD_SLACK_MARGIN = 0.25

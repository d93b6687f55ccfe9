# Flow settings of release 1.3, the 80 MHz build in release 1.0's outline. make landscape_src copies this file into
# the build's source copy as flow/landscape.mk, beside release 1.0's flow/config.mk, which it includes; only the
# settings below differ.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# REVISION's per-bit tie cells and the spare groups, designed in as in release 2.0
export PRE_FLOORPLAN_TCL = $(flow_dir)/grade90_ties.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/grade90_spares.tcl
export SPARE_PITCH = 200

# the antenna stage after the router's repair rounds, as in release 3.0: run 42 kept one met1 violation after them
# (ratio 1,082 against 400)
export POST_DETAIL_ROUTE_TCL = $(flow_dir)/antenna_eco.tcl

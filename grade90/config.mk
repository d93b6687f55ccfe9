# Flow settings of the 90 MHz grade (level kennet_dbe_90). make grade90_src copies this file into the grade's
# source copy as flow/grade90.mk, beside release 1.0's flow/config.mk, which it includes; only the settings below
# differ (specification, 90 MHz grade).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clk_mod's period for synthesis. ABC's area script (ABC_AREA = 1) takes no delay target from it, so the netlist
# is the one that release 1.2's settings give; timing is closed in placement, the clock tree and routing.
export ABC_CLOCK_PERIOD_IN_PS = 11110

# REVISION's per-bit tie cells are held before the floorplan's tie repair, so that each keeps its name and place for
# a later metal-only change
export PRE_FLOORPLAN_TCL = $(flow_dir)/grade90_ties.tcl
# after global placement: the SRAM read registers (as release 1.0), then the spare groups of release 1.1
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/grade90_spares.tcl
export SPARE_PITCH = 200

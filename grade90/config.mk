# Flow settings of the 90 MHz grade (level kennet_dbe_90). make grade90_src copies this file into the grade's
# source copy as flow/grade90.mk, beside release 1.0's flow/config.mk, which it includes; only the settings below
# differ (specification, 90 MHz grade).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# synthesis maps for delay against clk_mod's 11.11 ns
export ABC_CLOCK_PERIOD_IN_PS = 11110

# REVISION's per-bit tie cells are held before the floorplan's tie repair, so that each keeps its name and place for
# a later metal-only change
export PRE_FLOORPLAN_TCL = $(flow_dir)/grade90_ties.tcl
# after global placement: the SRAM read registers (as release 1.0), then the spare groups of release 1.1
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/grade90_spares.tcl
export SPARE_PITCH = 200

# Flow settings of the portrait derivative (release 4.0). make portrait_src copies this file into the build's
# source copy as flow/portrait.mk, beside the low-power build's flow/lowpower.mk, which it includes; only the
# settings below differ (specification, Portrait derivative).
include $(dir $(lastword $(MAKEFILE_LIST)))lowpower.mk

# The tall outline for the chip's slot (at most 1,430 um west to east and 2,140 um south to north), derived core
# first: release 3.0's 1,410,900 um2 of cells, taps and macros at the floorplan need 2,939,375 um2 of core for 48%.
# 3,064 sites (1,409.44 um) across and 767 rows (2,086.24 um) give 2,940,417 um2, 1.480:1, inside the same 10.12
# and 10.88 um die margins as release 3.0: a die of 1,429.68 x 2,108.00 um (3,013,765 um2).
export DIE_AREA = 0 0 1429.68 2108.00
export CORE_AREA = 10.12 10.88 1419.56 2097.12

# the macro plan (flow/portrait_plan.tcl), chosen from the trials of run 32 (specification, Portrait derivative)
export MACRO_PLAN ?= edge
export MACRO_PLACEMENT_TCL = $(flow_dir)/portrait_macros.tcl
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/portrait_pins.tcl

# hold repair after the clock tree keeps release 1.0's 0.1 ns in hand on every endpoint; the modulator inputs'
# paths alone get 0.25 ns (flow/post_cts.tcl)
export HOLD_SLACK_MARGIN = 0.1

# the modulator inputs' hold repair after global routing keeps 0.3 ns more than HOLD_SLACK_MARGIN: with 0.15 ns the
# routed capture register read -0.028 ns at ff from mod_code[0] in release 4.2's first layout (run 53)
export INPUT_HOLD_EXTRA = 0.3

# Spare groups on release 2.0's 200 um grid, wherever a grid point is clear of the macros and a 20 um halo: 31
# points over the portrait outline with the chosen macro plan (38 over release 3.0's)
export SPARE_GROUPS ?= 31

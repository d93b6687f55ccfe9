flow_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)

export DESIGN_NAME = kennet_dbe
export PLATFORM = sky130hd

# run-time copies of the SRAM views, written by scripts/make_macro_views.py
export MACRO_VIEWS ?= $(project_dir)/build/flow/macros
sram = sky130_sram_1kbyte_1rw1r_32x256_8
sram_lib = $(MACRO_VIEWS)/$(sram)_TT_1p8V_25C.lib
kit_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(sram).lef
export ADDITIONAL_LIBS = $(sram_lib)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(kit_lib)/sky130_fd_sc_hd__ss_100C_1v60.lib $(sram_lib)
export FAST_LIB_FILES = $(kit_lib)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(sram_lib)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(project_dir)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(project_dir)/constraints/kennet_dbe.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12500
# Yosys's own ABC pass and the stock adder map give ripple-carry adders, which miss 12.5 ns at the slow corner;
# the area script maps for delay against the period above.
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# floorplan
# Core from the synthesized area at 48% (cells, taps and macros); see the run records for the derivation.
export DIE_AREA ?= 0 0 2100.08 1570.06
export CORE_AREA ?= 10.12 10.88 2089.96 1559.18
export POST_FLOORPLAN_TCL = $(flow_dir)/scan.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(flow_dir)/tapcell.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/pins.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# placement
export PRE_GLOBAL_PLACE_TCL = $(flow_dir)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(flow_dir)/legalize.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

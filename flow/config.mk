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
# the functional SDC leaves test_mode and scan_en free for the flow, so that their nets are repaired
export FLOW_FREE_TEST_INPUTS = 1
export ABC_CLOCK_PERIOD_IN_PS = 12500
# Yosys's own ABC pass and the stock adder map give ripple-carry adders, which miss 12.5 ns at the slow corner;
# the area script maps for delay against the period above.
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# floorplan
# Core for 48% at the floorplan (cells after scan replacement, taps and macros) in the planned 1.34:1 shape;
# its height puts the north macro row exactly 60 um from the core edge.
export DIE_AREA ?= 0 0 2010.66 1506.88
export CORE_AREA ?= 10.12 10.88 2000.54 1496.00
export POST_FLOORPLAN_TCL = $(flow_dir)/scan.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
# keep-out around each SRAM, in um
export SRAM_HALO = 10
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export TAPCELL_TCL = $(flow_dir)/tapcell.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/pins.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# placement
# Timing-driven global placement reweights the nets of the most critical paths at each overflow step, which keeps
# the lookup and update loops short along the band. The macros cover 39% of the core and block met1 to met4, so
# the routability mode reads their tiles as overflowed and inflates cells for no gain; the density and the halos
# leave the routing room instead.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.50
# repair to 10% inside the slew and capacitance limits, so that legalization does not push a net over them
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export PRE_GLOBAL_PLACE_TCL = $(flow_dir)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/read_registers.tcl
export PRE_DETAIL_PLACE_TCL = $(flow_dir)/legalize.tcl

# clock tree
export PRE_CTS_TCL = $(flow_dir)/cts.tcl
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl
# timing is repaired in the post-CTS hook, once the constraints have been read against the tree
export SKIP_CTS_REPAIR_TIMING = 1
# SDC_FILE is gone by this stage, so the hook reads the constraints from here
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/antenna.tcl
# antennas are repaired in the post-route hook, with a ratio margin
export SKIP_ANTENNA_REPAIR = 1

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(flow_dir)/route_repair.tcl

# finishing
export USE_FILL = 1
export POST_FINAL_REPORT_TCL = $(flow_dir)/final.tcl

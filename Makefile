FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
WORK_HOME ?= build/flow
MACRO_VIEWS ?= $(WORK_HOME)/macros
DESIGN_CONFIG ?= flow/config.mk

export TMPDIR = /tmp

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) MACRO_VIEWS=$(abspath $(MACRO_VIEWS)) NUM_CORES=$(NUM_CORES)
results = $(WORK_HOME)/results/sky130hd/kennet_dbe/base
sram = sky130_sram_1kbyte_1rw1r_32x256_8

.PHONY: macros synth floorplan place flow check_floorplan clean_flow placed_timing outline picture ci cts route final signoff clock_check

macros: $(MACRO_VIEWS)/$(sram).lef $(MACRO_VIEWS)/$(sram)_TT_1p8V_25C.lib

$(MACRO_VIEWS)/$(sram).lef $(MACRO_VIEWS)/$(sram)_TT_1p8V_25C.lib: scripts/make_macro_views.py
	python3 scripts/make_macro_views.py $(MACRO_VIEWS)

synth: macros
	$(orfs) synth

floorplan: synth
	$(orfs) floorplan

place: floorplan
	$(orfs) place

# the flow through detailed placement, then the floorplan and scan check on its result
flow: place
	$(MAKE) --no-print-directory check_floorplan

cts: place
	$(orfs) cts

route: cts
	$(orfs) route

final: route
	$(orfs) finish

check_floorplan:
	PLACED_ODB=$(results)/3_place.odb FLOW_CONFIG=$(DESIGN_CONFIG) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

# placed timing at both corners, the outline derivation and the layout picture, for the run records
PICTURE_ODB ?= $(results)/3_place.odb
PICTURE ?= $(WORK_HOME)/kennet_dbe.png

placed_timing:
	PLACED_ODB=$(results)/3_place.odb SDC=constraints/kennet_dbe.func.sdc MACRO_VIEWS=$(MACRO_VIEWS) \
		REPORT=$(WORK_HOME)/placed_timing.rpt sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/placed_timing.tcl

outline:
	FLOORPLAN_ODB=$(results)/2_floorplan.odb SRAM_HALO=10 openroad -no_init -no_splash -exit scripts/derive_outline.tcl

picture:
	PLACED_ODB=$(PICTURE_ODB) BOXES=$(WORK_HOME)/boxes.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(WORK_HOME)/boxes.txt -rd png=$(PICTURE)

# landing checks: lock, design and bench (mutants once the bench passes), the flow through placement with the
# floorplan check, and the early sign-off on the placed database
SIGNOFF_CONFIG = signoff/kennet_dbe.toml
CI_CHECKS ?= lock,design,bench

ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)
	$(MAKE) --no-print-directory flow
	signoff run $(SIGNOFF_CONFIG) --early $(results)/3_place.odb

# scan shift simulation of the stitched netlist after detailed placement
scan_netlist = $(results)/3_place.v

.PHONY: scan_sim
scan_sim: place
	rm -f $(scan_netlist)
	echo 'read_db $(results)/3_place.odb; write_verilog $(scan_netlist)' | \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit
	scripts/scan_shift.sh $(scan_netlist) $(results)/scan_chains.txt $(WORK_HOME)/scan_shift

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

.PHONY: macros synth floorplan place flow check_floorplan clean_flow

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

check_floorplan:
	PLACED_ODB=$(results)/3_place.odb FLOW_CONFIG=$(DESIGN_CONFIG) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_HOME ?= build/flow
MACRO_VIEWS ?= $(WORK_HOME)/macros
DESIGN_CONFIG ?= flow/config.mk

export TMPDIR = /tmp

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) MACRO_VIEWS=$(abspath $(MACRO_VIEWS)) NUM_CORES=$(NUM_CORES)
results = $(WORK_HOME)/results/sky130hd/kennet_dbe/base
sram = sky130_sram_1kbyte_1rw1r_32x256_8
SIGNOFF_OUT ?= build/signoff/kennet_dbe
# the folder whose scripts/ and flow/ the layout checks and views run from: the project, or a grade's source copy
# (whose scripts find that copy's constraints)
CHECK_HOME ?= .

.PHONY: macros synth floorplan place flow check_floorplan clean_flow placed_timing outline picture ci cts route final signoff clock_check check_final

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
	$(MAKE) --no-print-directory $(results)/4_2_shift_hold.odb

# shift-mode hold repair on the clock tree database, which the later stages then read as 4_cts.odb
$(results)/4_2_shift_hold.odb: $(results)/4_1_cts.odb flow/shift_hold.tcl
	RESULTS_DIR=$(results) MACRO_VIEWS=$(abspath $(MACRO_VIEWS)) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/shift_hold.tcl
	cp $@ $(results)/4_cts.odb

route: cts
	$(orfs) route

# The platform's stream layer table has no entries for metal fill, so the GDS is streamed with a copy that maps
# met1.FILL to met5.FILL onto the kit's fill layers (datatype 28).
fill_lyt = $(WORK_HOME)/objects/sky130hd_fill.lyt

$(fill_lyt): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed -e "s|'met5.pin : 72/16'|&;'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'|" $< > $@
	grep -q "met5.FILL : 59/28" $@

final: route $(fill_lyt)
	$(orfs) KLAYOUT_TECH_FILE=$(abspath $(fill_lyt)) finish

# Sign-off of the final layout in both modes, then the project's own checks. Every step runs even when an
# earlier one fails, and the target fails if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
own_checks = clock_check check_final scan_sim xstate_sim restart_sim views abstract_check xstate_gate restart_gate

signoff: final
	status=0; \
	signoff run signoff/kennet_dbe.toml -D work=$(WORK_HOME) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(own_checks); do \
		$(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

clock_check:
	CLOCK_CHECK_ODB=$(results)/6_final.odb MACRO_VIEWS=$(abspath $(MACRO_VIEWS)) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CHECK_HOME)/scripts/clock_tree_check.tcl

check_floorplan:
	PLACED_ODB=$(results)/3_place.odb FLOW_CONFIG=$(DESIGN_CONFIG) SCAN_EXEMPT="$(SCAN_EXEMPT)" \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CHECK_HOME)/scripts/check_floorplan.tcl

# the same targets on the final layout, with the final utilization band
check_final:
	PLACED_ODB=$(results)/6_final.odb FLOW_CONFIG=$(DESIGN_CONFIG) CHECK_STAGE=final SCAN_EXEMPT="$(SCAN_EXEMPT)" \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CHECK_HOME)/scripts/check_floorplan.tcl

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
	PLACED_ODB=$(PICTURE_ODB) BOXES=$(WORK_HOME)/boxes.txt openroad -no_init -no_splash -exit $(CHECK_HOME)/scripts/layout_boxes.tcl
	klayout -zz -r $(CHECK_HOME)/scripts/layout_picture.py -rd boxes=$(WORK_HOME)/boxes.txt -rd png=$(PICTURE)

# the pin table of the integration notes, generated from the hand-off LEF
LEF ?= $(WORK_HOME)/views/kennet_dbe.lef

.PHONY: pin_table
pin_table:
	python3 scripts/pin_table.py $(LEF) doc/pin_table.rst

# landing checks: lock, design, bench, mutants and coverage, the flow through placement with the floorplan check and
# the early sign-off on the placed database of the common sources, the landing checks of release 1.3, of the 90 MHz
# grade, of the low-power build and of the portrait derivative, and the errata cases on every build's RTL. The six
# groups run side by side, each in its own build and output folders: the source copies that a group writes for
# itself go under build/ci/, so that no group deletes a copy that another reads. Each group writes its own log,
# and its end (or, where it failed, its last 80 lines) is printed. The flow itself fails under make's
# --output-sync, so the groups' output is kept apart by their logs instead.
SIGNOFF_CONFIG = signoff/kennet_dbe.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CORES ?= 3
ci_groups = ci_base ci_landscape ci_grade90 ci_lowpower ci_portrait ci_errata

.PHONY: ci ci_base_checks $(ci_groups)
ci:
	mkdir -p build/ci
	$(MAKE) --no-print-directory -j 6 $(ci_groups)

ci_base_checks:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)
	$(MAKE) --no-print-directory xstate_sim
	$(MAKE) --no-print-directory restart_sim
	$(MAKE) --no-print-directory flow NUM_CORES=$(CI_CORES)
	signoff run $(SIGNOFF_CONFIG) --early $(results)/3_place.odb

ci_group = $(MAKE) --no-print-directory -j 1 $(1) > build/ci/$@.log 2>&1 && tail -n 4 build/ci/$@.log || \
	{ tail -n 80 build/ci/$@.log; echo "make ci: $@ failed, see build/ci/$@.log"; exit 1; }

ci_base:
	$(call ci_group,ci_base_checks)

ci_landscape:
	$(call ci_group,landscape_ci ECO_HOME=build/ci/landscape/eco1 ECO2_HOME=build/ci/landscape/eco2 \
		LS_HOME=build/ci/landscape/landscape NUM_CORES=$(CI_CORES))

ci_grade90:
	$(call ci_group,grade90_ci ECO_HOME=build/ci/grade90/eco1 ECO2_HOME=build/ci/grade90/eco2 NUM_CORES=$(CI_CORES))

ci_lowpower:
	$(call ci_group,lowpower_ci ECO_HOME=build/ci/lowpower/eco1 ECO2_HOME=build/ci/lowpower/eco2 NUM_CORES=$(CI_CORES))

ci_portrait:
	$(call ci_group,portrait_ci ECO_HOME=build/ci/portrait/eco1 ECO2_HOME=build/ci/portrait/eco2 \
		LP_HOME=build/ci/portrait/lowpower PT_HOME=build/ci/portrait/portrait NUM_CORES=$(CI_CORES))

ci_errata:
	$(call ci_group,errata_ci ECO_HOME=build/ci/errata/eco1 ECO2_HOME=build/ci/errata/eco2 \
		LS_HOME=build/ci/errata/landscape G90_HOME=build/ci/errata/grade90 LP_HOME=build/ci/errata/lowpower \
		PT_HOME=build/ci/errata/portrait ERRATA_OUT=build/ci/errata/out)

# scan shift simulation of the stitched netlist after detailed placement
scan_netlist = $(results)/3_place.v

.PHONY: scan_sim
scan_sim: place
	rm -f $(scan_netlist)
	echo 'read_db $(results)/3_place.odb; write_verilog $(scan_netlist)' | \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit
	scripts/scan_shift.sh $(scan_netlist) $(results)/scan_chains.txt $(WORK_HOME)/scan_shift

# four-state simulation of the RTL after por_n
.PHONY: xstate_sim
xstate_sim:
	scripts/xstate_sim.sh $(WORK_HOME)/xstate

# stop and restart simulation of the RTL: 200 standby events at random clock phases (PLUSARGS="+seed=N" and others)
.PHONY: restart_sim
restart_sim: OUT ?= $(WORK_HOME)/restart_sim
restart_sim:
	scripts/restart_sim.sh $(OUT) $(PLUSARGS)

# the same two simulations on a netlist, zero delay; the stop and restart draw is cut to GATE_EVENTS events
NETLIST ?= $(WORK_HOME)/views/kennet_dbe.v
GATE_EVENTS ?= 50

.PHONY: xstate_gate restart_gate
xstate_gate:
	scripts/xstate_sim.sh $(WORK_HOME)/xstate_gate --netlist $(NETLIST)

restart_gate: OUT ?= $(WORK_HOME)/restart_gate
restart_gate:
	scripts/restart_sim.sh $(OUT) --netlist $(NETLIST) +events=$(GATE_EVENTS) $(PLUSARGS)

# hand-off views of the final layout for chip integration
# Each timing model is written in a session of its own, because with several corners loaded the fast model takes
# the slow corner's clock-to-output. The constraints are written first, since the models are made from them.
views_dir = $(WORK_HOME)/views
views_session = RESULTS_DIR=$(results) VIEWS_DIR=$(views_dir) VIEWS_WORK=$(WORK_HOME)/objects/views \
	MACRO_VIEWS=$(abspath $(MACRO_VIEWS)) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CHECK_HOME)/flow/views.tcl

VIEWS_CHECK ?= $(CHECK_HOME)/scripts/check_views.py

.PHONY: views
views: macros
	rm -rf $(views_dir) $(WORK_HOME)/objects/views
	mkdir -p $(views_dir) $(WORK_HOME)/objects/views
	cp $(results)/6_final.gds $(views_dir)/kennet_dbe.gds
	VIEWS_STEP=layout $(views_session)
	for mode in func shift; do VIEWS_STEP=constraints VIEWS_MODE=$$mode $(views_session) || exit 1; done
	for mode in func shift; do for corner in ss tt ff; do \
		VIEWS_STEP=timing VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(views_session) || exit 1; \
	done; done
	python3 $(VIEWS_CHECK) $(views_dir)

# timing models against the flat routed block, port by port, in each mode at ss and ff, each session with one
# corner loaded (ABSTRACT_MODEL=LIB swaps in another model)
abstract_work = $(WORK_HOME)/objects/abstract_check
abstract_session = RESULTS_DIR=$(results) VIEWS_DIR=$(views_dir) ABSTRACT_WORK=$(abstract_work) \
	MACRO_VIEWS=$(abspath $(MACRO_VIEWS)) ABSTRACT_MODE=$$mode ABSTRACT_CORNER=$$corner

.PHONY: abstract_check
abstract_check: macros
	rm -rf $(abstract_work)
	mkdir -p $(abstract_work)
	status=0; \
	for mode in func shift; do for corner in ss ff; do \
		$(abstract_session) ABSTRACT_ROLE=reference \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CHECK_HOME)/scripts/abstract_check.tcl && \
		$(abstract_session) ABSTRACT_ROLE=block \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(CHECK_HOME)/scripts/abstract_check.tcl && \
		$(abstract_session) ABSTRACT_ROLE=model \
			sta -no_init -no_splash -threads $(NUM_CORES) -exit $(CHECK_HOME)/scripts/abstract_check.tcl || status=1; \
	done; done; \
	exit $$status

include eco/eco.mk
include eco2/eco2.mk
include grade90/grade90.mk
include lowpower/lowpower.mk
include portrait/portrait.mk
include landscape/landscape.mk
include tests/errata/errata.mk

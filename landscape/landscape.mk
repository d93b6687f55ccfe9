# Release 1.3, the 80 MHz build in release 1.0's outline (level kennet_dbe, configuration kennet_dbe-landscape):
# release 1.2's function implemented again from synthesis to GDS, in a source copy and a build folder of its own.
# The copy is release 1.2's patched copy with release 2.0's scan stitching, pin order and tree builder patches and
# the patches in landscape/; releases 2.0 to 4.0 read none of it.

LS_HOME ?= build/landscape
ls_src = $(LS_HOME)/src
ls_work = $(LS_HOME)/flow
ls_variant = landscape
ls_results = $(ls_work)/results/sky130hd/kennet_dbe/$(ls_variant)
ls_logs = $(ls_work)/logs/sky130hd/kennet_dbe/$(ls_variant)
ls_macros = $(ls_work)/macros
ls_config = $(abspath $(ls_src))/flow/landscape.mk
ls_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ls_config) WORK_HOME=$(ls_work) \
	MACRO_VIEWS=$(abspath $(ls_macros)) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ls_variant)
ls_patches = grade90/04_flow.patch grade90/06_pins.patch grade90/07_cts.patch $(sort $(wildcard landscape/*.patch))

# The source copy, written in a scratch folder and copied over by content, as the low-power build's is.
.PHONY: landscape_src
landscape_src: eco2_src
	rm -rf $(LS_HOME)/src.new
	mkdir -p $(LS_HOME)/src.new/constraints
	cp -r $(eco2_src)/. $(LS_HOME)/src.new/
	cp constraints/kennet_dbe.func.sdc constraints/kennet_dbe.shift.sdc $(LS_HOME)/src.new/constraints/
	cp landscape/config.mk $(LS_HOME)/src.new/flow/landscape.mk
	cp grade90/ties.tcl $(LS_HOME)/src.new/flow/grade90_ties.tcl
	cp grade90/spares.tcl $(LS_HOME)/src.new/flow/grade90_spares.tcl
	for patch in $(ls_patches); do patch -s -p1 -d $(LS_HOME)/src.new < $$patch || exit 1; done
	python3 landscape/design_json.py $(eco2_src)/design.json $(eco2_src) $(ls_src) $(LS_HOME)/src.new/design.json
	mkdir -p $(ls_src)
	rsync -rc --delete $(LS_HOME)/src.new/ $(ls_src)/
	rm -rf $(LS_HOME)/src.new

.PHONY: landscape_synth landscape_floorplan landscape_place landscape_flow landscape_cts landscape_grt landscape_route landscape_final
landscape_synth: landscape_src
	$(MAKE) --no-print-directory macros MACRO_VIEWS=$(ls_macros)
	$(ls_orfs) synth

landscape_floorplan: landscape_synth
	$(ls_orfs) floorplan

landscape_place: landscape_floorplan
	$(ls_orfs) place

# the flow through detailed placement, then the floorplan and scan check on its result
# the spare groups' flops stand without a scan input (specification, 90 MHz grade)
ls_scan_exempt = spare_*_dfrtp_2
ls_checks = results=$(ls_results) WORK_HOME=$(ls_work) MACRO_VIEWS=$(ls_macros) CHECK_HOME=$(ls_src) \
	DESIGN_CONFIG=$(ls_src)/flow/config.mk SCAN_EXEMPT="$(ls_scan_exempt)"
landscape_flow: landscape_place
	$(MAKE) --no-print-directory check_floorplan $(ls_checks)

# the clock trees, then shift-mode hold repair, which the later stages read as 4_cts.odb
landscape_cts: landscape_place
	$(ls_orfs) cts
	test $(ls_results)/4_2_shift_hold.odb -nt $(ls_results)/4_1_cts.odb || { \
		RESULTS_DIR=$(ls_results) MACRO_VIEWS=$(abspath $(ls_macros)) FLOW_HOME=$(FLOW_HOME) \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ls_src)/flow/shift_hold.tcl && \
		cp $(ls_results)/4_2_shift_hold.odb $(ls_results)/4_cts.odb; }

landscape_grt: landscape_cts
	$(ls_orfs) grt

landscape_route: landscape_cts
	$(ls_orfs) route

landscape_final: landscape_route $(fill_lyt)
	$(ls_orfs) KLAYOUT_TECH_FILE=$(abspath $(fill_lyt)) finish

# Sign-off of the build on its own configuration, then every own check of make grade90_signoff on the build's
# layout, views and netlist, with clk_mod at 12.5 ns. Every step runs even when an earlier one fails, and the
# target fails if any did.
LS_SIGNOFF_OUT ?= build/signoff/kennet_dbe-landscape
ls_views = $(abspath $(LS_HOME))/views
ls_netlist = $(ls_views)/kennet_dbe.v
ls_out = $(abspath $(LS_HOME))
ls_layout = $(ls_checks) views_dir=$(ls_views) abstract_work=$(ls_out)/abstract_check
ls_simulations = \
	"scripts/scan_shift.sh $(ls_netlist) $(abspath $(ls_results))/scan_chains.txt $(ls_out)/scan_shift" \
	"scripts/xstate_sim.sh $(ls_out)/xstate" \
	"scripts/restart_sim.sh $(ls_out)/restart_sim" \
	"scripts/xstate_sim.sh $(ls_out)/xstate_gate --netlist $(ls_netlist)" \
	"scripts/restart_sim.sh $(ls_out)/restart_gate --netlist $(ls_netlist) +events=$(GATE_EVENTS)"
ls_overrun = OVERRUN_RTL=$(ls_src)/rtl OVERRUN_OUT=$(LS_HOME)/overrun

.PHONY: landscape_signoff landscape_checks
landscape_signoff: landscape_final
	$(MAKE) --no-print-directory landscape_checks

landscape_checks: landscape_src
	status=0; \
	signoff run signoff/kennet_dbe-landscape.toml -D home=$(LS_HOME) -j $(NUM_CORES) --out $(LS_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in clock_check check_final views abstract_check; do \
		$(MAKE) --no-print-directory $$check $(ls_layout) || { echo "make landscape_signoff: $$check failed"; status=1; }; \
	done; \
	for simulation in $(ls_simulations); do \
		(cd $(ls_src) && $$simulation) || { echo "make landscape_signoff: $$simulation failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory overrun_unit overrun_unit_mutant $(ls_overrun) || \
		{ echo "make landscape_signoff: overrun unit failed"; status=1; }; \
	exit $$status

# landing checks of the build: lock, design, its bench, mutants and coverage, the RTL simulations and the overrun
# unit bench, the flow through placement with the floorplan check, and the early sign-off on the placed database
LS_CI_OUT ?= build/signoff/kennet_dbe-landscape-ci

.PHONY: landscape_ci
landscape_ci: landscape_src
	signoff run signoff/kennet_dbe-landscape.toml -D home=$(LS_HOME) --only lock,design,bench,mutants,coverage --out $(LS_CI_OUT)
	cd $(ls_src) && scripts/xstate_sim.sh $(ls_out)/xstate
	cd $(ls_src) && scripts/restart_sim.sh $(ls_out)/restart_sim
	$(MAKE) --no-print-directory overrun_unit overrun_unit_mutant $(ls_overrun)
	$(MAKE) --no-print-directory landscape_flow
	signoff run signoff/kennet_dbe-landscape.toml -D home=$(LS_HOME) --early $(ls_results)/3_place.odb --out $(LS_CI_OUT)-early

# the layout picture of the run record
LS_PICTURE_ODB ?= $(ls_results)/6_final.odb
.PHONY: landscape_picture
landscape_picture:
	$(MAKE) --no-print-directory picture $(ls_checks) PICTURE_ODB=$(LS_PICTURE_ODB) \
		PICTURE=$(LS_HOME)/kennet_dbe_landscape.png

# Release 3.0, the low-power 80 MHz build (level kennet_dbe, configuration kennet_dbe-low_power): release 1.2's
# function implemented again from synthesis to GDS with clock gates and a half-rate halfband history, in a source
# copy and a build folder of its own. The copy is release 1.2's patched copy with release 2.0's scan stitching and
# pin order patches and the patches in lowpower/; releases 1.0 to 2.0 read none of it.

LP_HOME ?= build/lowpower
lp_src = $(LP_HOME)/src
lp_work = $(LP_HOME)/flow
lp_variant = lowpower
lp_results = $(lp_work)/results/sky130hd/kennet_dbe/$(lp_variant)
lp_logs = $(lp_work)/logs/sky130hd/kennet_dbe/$(lp_variant)
lp_macros = $(lp_work)/macros
lp_config = $(abspath $(lp_src))/flow/lowpower.mk
lp_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(lp_config) WORK_HOME=$(lp_work) \
	MACRO_VIEWS=$(abspath $(lp_macros)) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(lp_variant)
lp_patches = grade90/04_flow.patch grade90/06_pins.patch $(sort $(wildcard lowpower/*.patch))

# The source copy. It is written in a scratch folder and copied over by content, so that a file whose content is
# unchanged keeps its date and the flow's stages are redone only when their inputs change.
.PHONY: lowpower_src
lowpower_src: eco2_src
	rm -rf $(LP_HOME)/src.new
	mkdir -p $(LP_HOME)/src.new/constraints
	cp -r $(eco2_src)/. $(LP_HOME)/src.new/
	cp constraints/kennet_dbe.func.sdc constraints/kennet_dbe.shift.sdc $(LP_HOME)/src.new/constraints/
	cp lowpower/config.mk $(LP_HOME)/src.new/flow/lowpower.mk
	cp grade90/ties.tcl $(LP_HOME)/src.new/flow/grade90_ties.tcl
	cp grade90/spares.tcl $(LP_HOME)/src.new/flow/grade90_spares.tcl
	cp lowpower/grt.tcl $(LP_HOME)/src.new/flow/lowpower_grt.tcl
	cp lowpower/layer_rc.tcl $(LP_HOME)/src.new/flow/layer_rc.tcl
	cp lowpower/leaf_trim.tcl $(LP_HOME)/src.new/flow/lowpower_leaf_trim.tcl
	for patch in $(lp_patches); do patch -s -p1 -d $(LP_HOME)/src.new < $$patch || exit 1; done
	python3 lowpower/design_json.py $(eco2_src)/design.json $(eco2_src) $(lp_src) $(LP_HOME)/src.new/design.json
	mkdir -p $(lp_src)
	rsync -rc --delete $(LP_HOME)/src.new/ $(lp_src)/
	rm -rf $(LP_HOME)/src.new

.PHONY: lowpower_synth lowpower_floorplan lowpower_place lowpower_flow lowpower_cts lowpower_grt lowpower_route lowpower_final
lowpower_synth: lowpower_src
	$(MAKE) --no-print-directory macros MACRO_VIEWS=$(lp_macros)
	$(lp_orfs) synth

lowpower_floorplan: lowpower_synth
	$(lp_orfs) floorplan

lowpower_place: lowpower_floorplan
	$(lp_orfs) place

# the flow through detailed placement, then the floorplan and scan check on its result
# the spare groups' flops stand without a scan input (specification, 90 MHz grade)
lp_scan_exempt = spare_*_dfrtp_2
lp_checks = results=$(lp_results) WORK_HOME=$(lp_work) MACRO_VIEWS=$(lp_macros) CHECK_HOME=$(lp_src) \
	DESIGN_CONFIG=$(lp_src)/flow/config.mk SCAN_EXEMPT="$(lp_scan_exempt)"
lowpower_flow: lowpower_place
	$(MAKE) --no-print-directory check_floorplan $(lp_checks)

# the clock trees, then shift-mode hold repair, which the later stages read as 4_cts.odb
lowpower_cts: lowpower_place
	$(lp_orfs) cts
	test $(lp_results)/4_2_shift_hold.odb -nt $(lp_results)/4_1_cts.odb || { \
		RESULTS_DIR=$(lp_results) MACRO_VIEWS=$(abspath $(lp_macros)) FLOW_HOME=$(FLOW_HOME) \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(lp_src)/flow/shift_hold.tcl && \
		cp $(lp_results)/4_2_shift_hold.odb $(lp_results)/4_cts.odb; }

lowpower_grt: lowpower_cts
	$(lp_orfs) grt

lowpower_route: lowpower_cts
	$(lp_orfs) route

lowpower_final: lowpower_route $(fill_lyt)
	$(lp_orfs) KLAYOUT_TECH_FILE=$(abspath $(fill_lyt)) finish

# Sign-off of the build on its own configuration, then every own check of make grade90_signoff on the build's
# layout, views and netlist, with clk_mod at 12.5 ns. Every step runs even when an earlier one fails, and the
# target fails if any did.
LP_SIGNOFF_OUT ?= build/signoff/kennet_dbe-low_power
lp_views = $(abspath $(LP_HOME))/views
lp_netlist = $(lp_views)/kennet_dbe.v
lp_out = $(abspath $(LP_HOME))
lp_layout = $(lp_checks) views_dir=$(lp_views) abstract_work=$(lp_out)/abstract_check
lp_simulations = \
	"scripts/scan_shift.sh $(lp_netlist) $(abspath $(lp_results))/scan_chains.txt $(lp_out)/scan_shift" \
	"scripts/xstate_sim.sh $(lp_out)/xstate" \
	"scripts/restart_sim.sh $(lp_out)/restart_sim" \
	"scripts/xstate_sim.sh $(lp_out)/xstate_gate --netlist $(lp_netlist)" \
	"scripts/restart_sim.sh $(lp_out)/restart_gate --netlist $(lp_netlist) +events=$(GATE_EVENTS)"
lp_overrun = OVERRUN_RTL=$(lp_src)/rtl OVERRUN_OUT=$(LP_HOME)/overrun

.PHONY: lowpower_signoff lowpower_checks
lowpower_signoff: lowpower_final
	$(MAKE) --no-print-directory lowpower_checks

lowpower_checks: lowpower_src
	status=0; \
	signoff run signoff/kennet_dbe-low_power.toml -D home=$(LP_HOME) -j $(NUM_CORES) --out $(LP_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in clock_check check_final views abstract_check; do \
		$(MAKE) --no-print-directory $$check $(lp_layout) || { echo "make lowpower_signoff: $$check failed"; status=1; }; \
	done; \
	for simulation in $(lp_simulations); do \
		(cd $(lp_src) && $$simulation) || { echo "make lowpower_signoff: $$simulation failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory overrun_unit overrun_unit_mutant $(lp_overrun) || \
		{ echo "make lowpower_signoff: overrun unit failed"; status=1; }; \
	exit $$status

# landing checks of the build: lock, design, its bench, mutants and coverage, the RTL simulations and the overrun
# unit bench, the flow through placement with the floorplan check, and the early sign-off on the placed database
LP_CI_OUT ?= build/signoff/kennet_dbe-low_power-ci

.PHONY: lowpower_ci
lowpower_ci: lowpower_src
	signoff run signoff/kennet_dbe-low_power.toml -D home=$(LP_HOME) --only lock,design,bench,mutants,coverage --out $(LP_CI_OUT)
	cd $(lp_src) && scripts/xstate_sim.sh $(lp_out)/xstate
	cd $(lp_src) && scripts/restart_sim.sh $(lp_out)/restart_sim
	$(MAKE) --no-print-directory overrun_unit overrun_unit_mutant $(lp_overrun)
	$(MAKE) --no-print-directory lowpower_flow
	signoff run signoff/kennet_dbe-low_power.toml -D home=$(LP_HOME) --early $(lp_results)/3_place.odb --out $(LP_CI_OUT)-early

# the layout picture of the run record
LP_PICTURE_ODB ?= $(lp_results)/6_final.odb
.PHONY: lowpower_picture
lowpower_picture:
	$(MAKE) --no-print-directory picture $(lp_checks) PICTURE_ODB=$(LP_PICTURE_ODB) \
		PICTURE=$(LP_HOME)/kennet_dbe_low_power.png

# the build's picture: cells coloured by unit (from the power breakdown's attribution), macros grey, clock gates
# black; fill and tap cells left out
LP_POWER_TSV ?= $(LP_SIGNOFF_OUT)/power/instances.tsv
.PHONY: lowpower_units_picture
lowpower_units_picture:
	python3 scripts/power_breakdown.py $(LP_POWER_TSV) $(lp_netlist) $(LP_HOME)/power_breakdown.tsv \
		$(LP_HOME)/units.tsv
	PLACED_ODB=$(LP_PICTURE_ODB) BOXES=$(LP_HOME)/unit_boxes.txt openroad -no_init -no_splash -exit \
		lowpower/picture_boxes.tcl
	klayout -zz -r lowpower/picture.py -rd boxes=$(LP_HOME)/unit_boxes.txt -rd units=$(LP_HOME)/units.tsv \
		-rd png=$(LP_HOME)/kennet_dbe_low_power.png

# the halfband's two half-rate lines against release 1.2's history, for every legal tap count: output, operand
# registers, partial sums and control compared before every edge, on random input with resets and clock stops
.PHONY: lowpower_halfband
lowpower_halfband: lowpower_src
	lowpower/halfband/compare.sh $(eco2_src)/rtl $(lp_src)/rtl $(LP_HOME)/halfband $(SEED)

# Release 2.0, the 90 MHz grade (level kennet_dbe_90): release 1.2's function implemented again from synthesis to
# GDS with clk_mod at 11.11 ns, in a source copy and a build folder of its own. The copy is release 1.2's patched
# copy with the patches in grade90/, the grade's constraints in place of the 80 MHz grade's, and the grade's flow
# settings; releases 1.0 to 1.2 read none of it.

G90_HOME ?= build/grade90
g90_src = $(G90_HOME)/src
g90_work = $(G90_HOME)/flow
g90_variant = grade90
g90_results = $(g90_work)/results/sky130hd/kennet_dbe/$(g90_variant)
g90_logs = $(g90_work)/logs/sky130hd/kennet_dbe/$(g90_variant)
g90_macros = $(g90_work)/macros
g90_config = $(abspath $(g90_src))/flow/grade90.mk
g90_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(g90_config) WORK_HOME=$(g90_work) \
	MACRO_VIEWS=$(abspath $(g90_macros)) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(g90_variant)
# clk_mod's period in the simulations that hold it (the bench takes +period_ns from design.json)
g90_period = 11.11

# The source copy. It is written in a scratch folder and copied over by content, so that a file whose content is
# unchanged keeps its date and the flow's stages are redone only when their inputs change.
.PHONY: grade90_src
grade90_src: eco2_src
	rm -rf $(G90_HOME)/src.new
	mkdir -p $(G90_HOME)/src.new/constraints
	cp -r $(eco2_src)/. $(G90_HOME)/src.new/
	cp constraints/kennet_dbe_90.func.sdc $(G90_HOME)/src.new/constraints/kennet_dbe.func.sdc
	cp constraints/kennet_dbe_90.shift.sdc $(G90_HOME)/src.new/constraints/kennet_dbe.shift.sdc
	cp grade90/config.mk $(G90_HOME)/src.new/flow/grade90.mk
	cp grade90/ties.tcl $(G90_HOME)/src.new/flow/grade90_ties.tcl
	cp grade90/spares.tcl $(G90_HOME)/src.new/flow/grade90_spares.tcl
	for patch in grade90/*.patch; do patch -s -p1 -d $(G90_HOME)/src.new < $$patch || exit 1; done
	python3 grade90/design_json.py $(eco2_src)/design.json $(eco2_src) $(g90_src) $(G90_HOME)/src.new/design.json
	mkdir -p $(g90_src)
	rsync -rc --delete $(G90_HOME)/src.new/ $(g90_src)/
	rm -rf $(G90_HOME)/src.new

.PHONY: grade90_synth grade90_floorplan grade90_place grade90_flow grade90_cts grade90_grt grade90_route grade90_final
grade90_synth: grade90_src
	$(MAKE) --no-print-directory macros MACRO_VIEWS=$(g90_macros)
	$(g90_orfs) synth

grade90_floorplan: grade90_synth
	$(g90_orfs) floorplan

grade90_place: grade90_floorplan
	$(g90_orfs) place

# the flow through detailed placement, then the floorplan and scan check on its result
# the spare groups' flops stand without a scan input (specification, 90 MHz grade)
g90_scan_exempt = spare_*_dfrtp_2
g90_checks = results=$(g90_results) WORK_HOME=$(g90_work) MACRO_VIEWS=$(g90_macros) CHECK_HOME=$(g90_src) \
	DESIGN_CONFIG=$(g90_src)/flow/config.mk SCAN_EXEMPT="$(g90_scan_exempt)"
grade90_flow: grade90_place
	$(MAKE) --no-print-directory check_floorplan $(g90_checks)

# the clock trees, then shift-mode hold repair, which the later stages read as 4_cts.odb
grade90_cts: grade90_place
	$(g90_orfs) cts
	test $(g90_results)/4_2_shift_hold.odb -nt $(g90_results)/4_1_cts.odb || { \
		RESULTS_DIR=$(g90_results) MACRO_VIEWS=$(abspath $(g90_macros)) FLOW_HOME=$(FLOW_HOME) \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(g90_src)/flow/shift_hold.tcl && \
		cp $(g90_results)/4_2_shift_hold.odb $(g90_results)/4_cts.odb; }

grade90_grt: grade90_cts
	$(g90_orfs) grt

grade90_route: grade90_cts
	$(g90_orfs) route

grade90_final: grade90_route $(fill_lyt)
	$(g90_orfs) KLAYOUT_TECH_FILE=$(abspath $(fill_lyt)) finish

# Sign-off of the grade on its own configuration, then every own check of make eco2_signoff on the grade's
# layout, views and netlist, run in the grade's copy with clk_mod at 11.11 ns (the scan shift simulation stays on
# the 40 ns test clock). Every step runs even when an earlier one fails, and the target fails if any did.
G90_SIGNOFF_OUT ?= build/signoff/kennet_dbe_90
g90_views = $(abspath $(G90_HOME))/views
g90_netlist = $(g90_views)/kennet_dbe.v
g90_out = $(abspath $(G90_HOME))
g90_layout = $(g90_checks) views_dir=$(g90_views) abstract_work=$(g90_out)/abstract_check
g90_simulations = \
	"scripts/scan_shift.sh $(g90_netlist) $(abspath $(g90_results))/scan_chains.txt $(g90_out)/scan_shift" \
	"scripts/xstate_sim.sh $(g90_out)/xstate" \
	"scripts/restart_sim.sh $(g90_out)/restart_sim" \
	"scripts/xstate_sim.sh $(g90_out)/xstate_gate --netlist $(g90_netlist)" \
	"scripts/restart_sim.sh $(g90_out)/restart_gate --netlist $(g90_netlist) +events=$(GATE_EVENTS)"
g90_overrun = OVERRUN_RTL=$(g90_src)/rtl OVERRUN_OUT=$(G90_HOME)/overrun MOD_PERIOD_NS=$(g90_period)

.PHONY: grade90_signoff grade90_checks
grade90_signoff: grade90_final
	$(MAKE) --no-print-directory grade90_checks

grade90_checks: grade90_src
	status=0; \
	signoff run signoff/kennet_dbe_90.toml -j $(NUM_CORES) --out $(G90_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in clock_check check_final views abstract_check; do \
		$(MAKE) --no-print-directory $$check $(g90_layout) || { echo "make grade90_signoff: $$check failed"; status=1; }; \
	done; \
	for simulation in $(g90_simulations); do \
		(cd $(g90_src) && MOD_PERIOD_NS=$(g90_period) $$simulation) || \
			{ echo "make grade90_signoff: $$simulation failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory overrun_unit overrun_unit_mutant $(g90_overrun) || \
		{ echo "make grade90_signoff: overrun unit failed"; status=1; }; \
	exit $$status

# landing checks of the grade: lock, design, its bench at 11.11 ns, mutants and coverage, the RTL simulations and
# the overrun unit bench at 11.11 ns, the flow through placement with the floorplan check, and the early sign-off
# on the placed database
G90_CI_OUT ?= build/signoff/kennet_dbe_90-ci

.PHONY: grade90_ci
grade90_ci: grade90_src
	signoff run signoff/kennet_dbe_90.toml --only lock,design,bench,mutants,coverage --out $(G90_CI_OUT)
	cd $(g90_src) && MOD_PERIOD_NS=$(g90_period) scripts/xstate_sim.sh $(g90_out)/xstate
	cd $(g90_src) && MOD_PERIOD_NS=$(g90_period) scripts/restart_sim.sh $(g90_out)/restart_sim
	$(MAKE) --no-print-directory overrun_unit overrun_unit_mutant $(g90_overrun)
	$(MAKE) --no-print-directory grade90_flow
	signoff run signoff/kennet_dbe_90.toml --early $(g90_results)/3_place.odb --out $(G90_CI_OUT)-early

# the layout picture of the run record
G90_PICTURE_ODB ?= $(g90_results)/6_final.odb
.PHONY: grade90_picture
grade90_picture:
	$(MAKE) --no-print-directory picture $(g90_checks) PICTURE_ODB=$(G90_PICTURE_ODB) \
		PICTURE=$(G90_HOME)/kennet_dbe_90.png

# the setup budget of run 15 at ss on the global-route database, by unit
G90_BUDGET_ODB ?= $(g90_results)/5_1_grt.odb
.PHONY: grade90_budget
grade90_budget:
	BUDGET_ODB=$(G90_BUDGET_ODB) BUDGET_SDC=constraints/kennet_dbe_90.func.sdc MACRO_VIEWS=$(abspath $(g90_macros)) \
		FLOW_HOME=$(FLOW_HOME) BUDGET_REPORT=$(G90_HOME)/budget.rpt \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit grade90/budget.tcl
	head -8 $(G90_HOME)/budget.rpt

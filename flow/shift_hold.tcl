# usage: RESULTS_DIR=DIR MACRO_VIEWS=DIR openroad -no_init -exit flow/shift_hold.tcl

# hold in shift mode
# In shift mode the test clock reaches the other domains through their clock muxes, a few hundred ps after clk_mod,
# and the functional crossings' hold exceptions do not apply. The flow times the functional mode alone, so this step
# reads both modes into a fresh session and repairs hold in all four scenes. Two modes in the flow's own CTS session
# crashed OpenSTA (heap corruption after read_sdc -mode).
set project [file normalize [file join [file dirname [info script]] ..]]
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set slow [list $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib]
set fast [list $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]
foreach lib [concat $slow [lrange $fast 0 0]] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
set ::env(FLOW_FREE_TEST_INPUTS) 1
read_sdc -mode func $project/constraints/kennet_dbe.func.sdc
unset ::env(FLOW_FREE_TEST_INPUTS)
# The constraints' helper refuses a second input delay with a reference pin on a port, across modes too; the shift
# mode's delays are its own, so its record starts empty.
set ::clock_arrival::referenced {}
read_sdc -mode shift $project/constraints/kennet_dbe.shift.sdc
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow
  define_scene ${mode}_fast -mode $mode -liberty $fast
  set_mode $mode
  set_propagated_clock [all_clocks]
}
# the wire parasitics are set per scene, so only once the scenes exist
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Later repairs and routing can take back part of the margin: in run 6, u_regs.u_count_sync.stage1[7] was
# repaired to 0.100 ns here at ff and signed off at 0.043 ns, because its launching flop was later resized to
# sdfrtp_2 (32 ps faster) and the routed clock branches shared 14 ps less common path. The margin covers such a loss.
repair_timing -hold -hold_margin 0.16 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

# slack on extracted parasitics, a corner each
# The stock report reads one nominal SPEF for both corners. Sign-off extracts the slow corner with the maximum
# rules and the fast corner with the minimum rules, so the flow's last figures are read the same way.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner rule} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$rule.calibre
  write_spef $::env(RESULTS_DIR)/6_final.$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.$corner.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# placed timing at both corners with the committed SDC: PLACED_ODB, SDC, MACRO_VIEWS, REPORT
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram $::env(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT)
report_worst_slack -max > $out
report_tns -max >> $out
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end >> $out
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $out
report_checks -path_delay min -corner fast -group_path_count 3 -format end >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_clock_min_period >> $out
exit

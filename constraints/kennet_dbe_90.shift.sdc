# 90 MHz grade (level kennet_dbe_90): the 80 MHz grade's constraints with clk_mod at 11.11 ns, and every bound
# that the 80 MHz grade set to one clk_mod period at 11.11 ns (specification, 90 MHz grade)
source /opt/signoff/sdc.tcl

# test clock
# In shift mode the test clock enters on the clk_mod pin and reaches every register, the other roots through
# their clock muxes.
create_clock -name scan_clk -period 40.0 [get_ports clk_mod]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode: the clock muxes select the test clock, the root gate is held open through its test enable and
# every reset is held inactive
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# slew
# OpenSTA takes no slew limit on pins, so one limit holds the whole design. It stands in for the 0.04 ns that the
# kit's Liberty sets on the SRAM address and mask pins, which no cell meets and which the flow's copy leaves out.
set_max_transition 0.75 [current_design]
# The clock trees have a tighter limit of their own, derived in the specification (Clocking, clock-path slew).
set_max_transition -clock_path 0.5 [all_clocks]

# south: scan chains, 40% of the test period each way
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# other data ports
# The tester drives and strobes them on the test clock, with the budgets of the scan ports.
set data_inputs [get_ports {mod_code[*] mod_phase[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set data_outputs [get_ports {mod_dither[*] out_data[*] out_valid reg_ack reg_rdata[*]}]
set_input_delay {*}$tester -max 16.0 $data_inputs
set_input_delay {*}$tester -min 0.0 $data_inputs
set_output_delay {*}$tester -max 16.0 $data_outputs
set_output_delay {*}$tester -min 0.0 $data_outputs

# south: reset and standby
# por_n reaches the reset synchronizers even while test_mode holds their outputs inactive; the bound is the
# functional one
set_max_delay 11.11 -ignore_clock_latency -from [get_ports por_n]
# por_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports por_n]
# stby_req enters through a two-flop synchronizer; the bound is the functional one
set_max_delay 5.0 -ignore_clock_latency -from [get_ports stby_req]
# stby_req has no clock, so it has no hold check
set_false_path -hold -from [get_ports stby_req]
# stby_ack is read asynchronously by the modulator's controller; the bound is the functional one
set_max_delay 5.0 -ignore_clock_latency -to [get_ports stby_ack]
# stby_ack has no outside clock, so it has no hold check
set_false_path -hold -to [get_ports stby_ack]

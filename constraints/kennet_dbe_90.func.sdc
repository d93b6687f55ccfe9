# 90 MHz grade (level kennet_dbe_90): the 80 MHz grade's constraints with clk_mod at 11.11 ns, and every bound
# that the 80 MHz grade set to one clk_mod period at 11.11 ns (specification, 90 MHz grade)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_mod -period 11.11 [get_ports clk_mod]
set_clock_uncertainty -setup 0.35 [get_clocks clk_mod]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mod]

create_clock -name clk_out -period 20.0 [get_ports clk_out]
set_clock_uncertainty -setup 0.6 [get_clocks clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_out]

create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

create_clock -name clk_aon -period 100.0 [get_ports clk_aon]
set_clock_uncertainty -setup 3.0 [get_clocks clk_aon]
set_clock_uncertainty -hold 0.05 [get_clocks clk_aon]

# test inputs
# The flow sets FLOW_FREE_TEST_INPUTS and so reads this file with test_mode and scan_en free, to buffer and repair
# their nets like any other and, once the chains are stitched, to repair the shift paths too.
if {![info exists ::env(FLOW_FREE_TEST_INPUTS)]} {
  # functional mode: the clock muxes pass the functional clocks, the root gate follows its enable and the resets
  # are live
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# test_mode = 0 holds the clock muxes on their functional inputs, but the timer's clock checks still trace clk_mod
# through their test inputs; cutting that arc leaves each functional root with its own clock only, in the flow too
set_disable_timing -from A1 -to X [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" *.u_cell]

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

# west: modulator, timed at the pins
set modulator_inputs [get_ports {mod_code[*] mod_phase[*]}]
set_input_delay -clock clk_mod -max 4.5 $modulator_inputs
set_input_delay -clock clk_mod -min 0.0 $modulator_inputs
set_output_delay -clock clk_mod -max 5.5 [get_ports {mod_dither[*]}]
set_output_delay -clock clk_mod -min 0.0 [get_ports {mod_dither[*]}]

# east: output formatter
set formatter [at_mean_arrival clk_out]
set_output_delay {*}$formatter -max 9.0 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$formatter -min 0.0 [get_ports {out_data[*] out_valid}]

# south: register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_port [at_mean_arrival clk_reg]
set_input_delay {*}$register_port -max 25.0 $register_inputs
set_input_delay {*}$register_port -min 0.0 $register_inputs
set_output_delay {*}$register_port -max 25.0 $register_outputs
set_output_delay {*}$register_port -min 0.0 $register_outputs

# south: scan ports
# In functional mode the chains still run from scan_in to scan_out through the scan flops' functional side, so
# the ports get a clk_mod budget like any other data port.
set scan_port [at_mean_arrival clk_mod]
set_input_delay {*}$scan_port -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_port -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_port -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_port -min 0.0 [get_ports {scan_out[*]}]

# south: reset and standby
# por_n asserts every reset asynchronously and is released through each domain's synchronizer; the bound keeps
# its tree within one clk_mod period
set_max_delay 11.11 -ignore_clock_latency -from [get_ports por_n]
# por_n has no clock, so its release is timed only through the synchronizers
set_false_path -hold -from [get_ports por_n]
# stby_req enters through a two-flop synchronizer on clk_mod_free; the bound keeps the first stage near the pin
set_max_delay 5.0 -ignore_clock_latency -from [get_ports stby_req]
# stby_req has no clock, so it has no hold check
set_false_path -hold -from [get_ports stby_req]
# stby_ack is read asynchronously by the modulator's controller; the bound keeps its register near the pin
set_max_delay 5.0 -ignore_clock_latency -to [get_ports stby_ack]
# stby_ack has no outside clock, so it has no hold check
set_false_path -hold -to [get_ports stby_ack]

# clock-domain crossings
# Every crossing goes through a synchronizer, a Gray-coded pointer or a held word. Each bound is the faster
# clock's period, which keeps the bits of a pointer or held word within one sampling period of each other.
set_max_delay 11.11 -ignore_clock_latency -from [get_clocks clk_mod] -to [get_clocks clk_out]
# crossing: the synchronizer gives the hold margin
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_out]
# crossing: output FIFO read pointer back to the write side
set_max_delay 11.11 -ignore_clock_latency -from [get_clocks clk_out] -to [get_clocks clk_mod]
# crossing: the synchronizer gives the hold margin
set_false_path -hold -from [get_clocks clk_out] -to [get_clocks clk_mod]
# crossing: bridge request and held data, register-file soft resets
set_max_delay 11.11 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_mod]
# crossing: the synchronizer gives the hold margin
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_mod]
# crossing: bridge acknowledge and held read data, standby and reset status
set_max_delay 11.11 -ignore_clock_latency -from [get_clocks clk_mod] -to [get_clocks clk_reg]
# crossing: the synchronizer gives the hold margin
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_reg]
# crossing: clk_mod monitor counter into the aon domain
set_max_delay 11.11 -ignore_clock_latency -from [get_clocks clk_mod] -to [get_clocks clk_aon]
# crossing: the synchronizer gives the hold margin
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_aon]
# crossing: register-file soft reset of the output domain
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_out]
# crossing: the synchronizer gives the hold margin
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_out]
# crossing: soft-reset pulse requests and aon status into the register domain
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_reg]
# crossing: the synchronizer gives the hold margin
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_reg]
# crossing: register-domain soft-reset pulse of aon and status reads
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_aon]
# crossing: the synchronizer gives the hold margin
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_aon]

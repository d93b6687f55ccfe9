# tie cell padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# slew and capacitance again, with the antenna diodes
# Long nets into the SRAMs' far pins take a dozen diodes each, which breaks their slew limit. The repair runs here,
# in a fresh session on the saved global routes, because in the global route session after repair_antennas the
# parasitics estimate stops with EST-0104.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30 -match_cell_footprint

# long nets into the SRAMs
# The router's antenna loop can hang dozens of diodes on a long net into an SRAM input, whose gate area is small:
# 44 on u_table3 addr1[5] in run 5 (0.90 ns at ss), and 58 on u_table3 addr0[4] in run 8 (0.78 ns, from a buf_12
# 991 um away), although run 8 already made such drivers buf_16. Every SRAM input reached from more than 250 um now
# takes a buf_8 beside its pin, so that the long wire ends on the buffer's larger input and the pin keeps a short
# net, and a weaker buffer that drives such a net is made a buf_16.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_inputs {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance < 250} continue
    lappend long_inputs [list $macro $iterm $driver $pin_x $pin_y]
  }
}

global_route -start_incremental
set strong_drivers 0
set pin_buffers 0
foreach entry $long_inputs {
  lassign $entry macro iterm driver pin_x pin_y
  if {[regexp {^sky130_fd_sc_hd__(clk)?buf_([0-9]+)$} [[$driver getMaster] getName] -> clock size] && $size < 12} {
    replace_cell [$driver getName] sky130_fd_sc_hd__buf_16
    incr strong_drivers
  }
  set name "[$macro getName]/[[$iterm getMTerm] getName]"
  set pin {}
  foreach candidate [get_pins -of_objects [get_cells [$macro getName]]] {
    if {[get_full_name $candidate] eq $name} {
      lappend pin $candidate
    }
  }
  if {[llength $pin] != 1} {
    utl::error FLW 934 "$name: no single pin found"
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name sram_input_buffer_$pin_buffers -net_name sram_input_net_$pin_buffers
  incr pin_buffers
}
puts "long nets into SRAM inputs: $pin_buffers pin buffers, $strong_drivers drivers made buf_16"
detailed_placement
global_route -end_incremental

check_placement -verbose
check_antennas

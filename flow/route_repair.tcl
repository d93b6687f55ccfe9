# tie cell padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# slew and capacitance again, with the antenna diodes
# Long nets into the SRAMs' far pins take a dozen diodes each, which breaks their slew limit. The repair runs here,
# in a fresh session on the saved global routes, because in the global route session after repair_antennas the
# parasitics estimate stops with EST-0104.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30 -match_cell_footprint

# strong drivers for long nets into the SRAMs
# The router's antenna loop can still hang a few dozen diodes on such a net after this repair (44 on u_table3
# addr1[5] in run 5, which put the pin at 0.90 ns at ss). A buffer that drives an SRAM input from more than 250 um
# away is therefore made a buf_16 before detailed routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong_drivers 0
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
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_([0-9]+)$} [[$driver getMaster] getName] -> clock size] || $size >= 12} {
      continue
    }
    set box [$iterm getBBox]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    if {$distance < 250} continue
    replace_cell [$driver getName] sky130_fd_sc_hd__buf_16
    incr strong_drivers
  }
}
puts "strong drivers for SRAM inputs: $strong_drivers"

global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
check_antennas

# pin sides
# West: the modulator bus, with clk_mod on the centre line of the band, where the clock trunk starts. East: the
# output formatter. South: everything else, on the part of the edge beside the east region, next to the register
# file and the aon controller.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set west_ports [get_ports {mod_code[*] mod_phase[*] mod_dither[*]}]
set east_ports [get_ports {clk_out out_data[*] out_valid}]
set sided {clk_mod 1}
foreach port [concat $west_ports $east_ports] {
  dict set sided [get_full_name $port] 1
}
set south_ports {}
foreach port [get_ports *] {
  if {![dict exists $sided [get_full_name $port]]} {
    lappend south_ports $port
  }
}

set centre [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names clk_mod -region left:[expr {$centre - 5.0}]-[expr {$centre + 5.0}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*

set east_region 0
foreach sram [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] {
  set east_region [expr {max($east_region, [[[$block findInst [get_full_name $sram]] getBBox] xMax])}]
}
set south_start [expr {$east_region / double($dbu) + 40.0}]
set south_end [expr {[$die xMax] / double($dbu) - 40.0}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_start-$south_end

# SRAM columns and rows
# Port 0 pins of every macro face the central band: the south row is mirrored (MX), the north row is not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set edge_gap 60.0
set column_gap 80.0
set site_width 0.46

# The top edge of each macro sits 0.8 um above a multiple of 6.9 um, where its edge pins routed; other offsets
# overflowed in global routing. Rows move away from their core edge to reach it, by less than 6.9 um.
set grid_pitch 6.9
set grid_offset 0.8

set layout {
  u_table0 1 south
  u_table1 1 north
  u_table2 2 south
  u_table3 2 north
  u_delay0 3 south
  u_delay1 3 north
}

foreach {wrapper column row} $layout {
  set cells [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *.$wrapper.*]
  if {[llength $cells] != 1} {
    utl::error FLW 910 "expected one SRAM under $wrapper, found [llength $cells]"
  }
  set name [get_full_name $cells]
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  set x [expr {$core_x0 + $edge_gap + ($column - 1) * ($width + $column_gap)}]
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]

  if {$row eq "south"} {
    set orientation MX
    set top [expr {$core_y0 + $edge_gap + $height}]
    set top [expr {(ceil(($top - $grid_offset) / $grid_pitch - 1e-6)) * $grid_pitch + $grid_offset}]
  } else {
    set orientation R0
    set top [expr {$core_y1 - $edge_gap}]
    set top [expr {(floor(($top - $grid_offset) / $grid_pitch + 1e-6)) * $grid_pitch + $grid_offset}]
  }
  set y [expr {round(($top - $height) * 1000) / 1000.0}]
  set x [expr {round($x * 1000) / 1000.0}]

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# SRAM placement of the portrait derivative, from the macro plan in flow/portrait_plan.tcl (MACRO_PLAN). Port 0 of
# every table faces the central band; the delay lines' port 0 rows face the band's centre line.
source [file join [file dirname [info script]] portrait_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set master [[ord::get_db] findMaster $sram]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set positions [plan_positions $::env(MACRO_PLAN) [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  $width $height $::env(SRAM_HALO)]
foreach entry $positions {
  lassign $entry wrapper x y orientation
  set cells [get_cells -filter "ref_name == $sram" *.$wrapper.*]
  if {[llength $cells] != 1} {
    utl::error FLW 910 "expected one SRAM under $wrapper, found [llength $cells]"
  }
  set name [get_full_name $cells]
  # place_macro takes the lower left corner of the placed outline
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "macro plan $::env(MACRO_PLAN): $name at ($x, $y) $orientation"
}

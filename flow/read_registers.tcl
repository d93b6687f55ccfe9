# SRAM read registers
# Each register that alone takes an SRAM output is moved from its global placement to the pin, just outside the
# halo, so that the read data net stays within the macro's 27.6 fF drive and the half-cycle read keeps its margin.
# Detailed placement legalizes them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set depth 3

set moved 0
foreach sram [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *] {
  set inst [$block findInst [get_full_name $sram]]
  set box [$inst getBBox]
  set index 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
    if {[[$register getMaster] findMTerm CLK] eq "NULL" || [$register isFixed]} continue

    set pin [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set step [expr {$index % $depth}]
    if {([$pin yMin] + [$pin yMax]) / 2 < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - $halo - ($step + 1) * $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo + $step * $row_height}]
    }
    $register setLocation $x $y
    incr index
    incr moved
  }
}
puts "SRAM read registers moved to their pins: $moved"

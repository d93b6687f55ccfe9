# clock cells beside their pins
# The root gate sits next to the clk_mod pin, so that the whole tree hangs below it, and each clock mux next to
# the pin of the clock that it selects. They are fixed before global placement, so the placer builds around them.
proc place_beside_pin {inst pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set net [[$inst findITerm $pin_name] getNet]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    utl::error FLW 920 "[$inst getName]/$pin_name is not driven from a port"
  }
  set pin_box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
  set margin [expr {5 * $dbu}]
  set x [expr {max([$core xMin] + $margin, min([$pin_box xMin], [$core xMax] - $margin - $width))}]
  set y [expr {max([$core yMin] + $margin, min([$pin_box yMin], [$core yMax] - $margin))}]

  set row {}
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    utl::error FLW 921 "no row beside [[lindex $bterms 0] getName] for [$inst getName]"
  }
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  set y [$row_box yMin]

  set blockers {}
  foreach other [$block getInsts] {
    if {![$other isFixed]} continue
    set box [$other getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > $y} {
      lappend blockers [list [$box xMin] [$box xMax]]
    }
  }

  # step along the row, away from the pin, until the cell clears the taps
  set step [expr {$x > ([$core xMin] + [$core xMax]) / 2 ? -$site_width : $site_width}]
  for {set tries 0} {$tries < 1000} {incr tries} {
    set clear 1
    foreach blocker $blockers {
      lassign $blocker left right
      if {$left < $x + $width && $right > $x} {
        set clear 0
        break
      }
    }
    if {$clear} break
    set x [expr {$x + $step}]
  }
  if {!$clear} {
    utl::error FLW 922 "no free sites beside [[lindex $bterms 0] getName] for [$inst getName]"
  }

  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName] fixed at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) beside [[lindex $bterms 0] getName]"
}

set block [ord::get_db_block]
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *.u_cell] {
  place_beside_pin [$block findInst [get_full_name $gate]] CLK
}
foreach mux [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" *.u_cell] {
  place_beside_pin [$block findInst [get_full_name $mux]] A0
}

# cells and macros of a placed or final database for the build's layout picture, without fill and tap cells
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *__fill* [$master getName]] ||
      [string match *__decap* [$master getName]] || [string match *__tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *sdlclkp* [$master getName]]} {
    set kind gate
  } else {
    set kind cell
  }
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit

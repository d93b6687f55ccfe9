# usage: PICTURE_ODB=ODB CHANGES=FILE BOXES=FILE openroad -no_init -exit eco/picture_boxes.tcl

# the layout picture's boxes, with the change list's cells and the guides of its rerouted nets drawn apart
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set kinds [dict create]
set nets {}
set changes [open $::env(CHANGES)]
while {[gets $changes line] >= 0} {
  lassign $line kind name
  if {$kind eq "net"} {
    lappend nets $name
  } elseif {$kind in {added resized spare}} {
    dict set kinds $name $kind
  }
}
close $changes

set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $kinds [$inst getName]]} {
    set kind [dict get $kinds [$inst getName]]
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "route [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
exit

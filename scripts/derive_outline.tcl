# outline for 48% at the floorplan (cells after scan replacement, taps and macros over the core): FLOORPLAN_ODB, SRAM_HALO
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0.0; set taps 0.0; set macros 0.0; set blocked 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set a [expr {[$m getWidth] * [$m getHeight] / $dbu / $dbu}]
  if {[$m isBlock]} {
    set macros [expr {$macros + $a}]
    set blocked [expr {$blocked + ([$m getWidth] / $dbu + 2 * $::env(SRAM_HALO)) * ([$m getHeight] / $dbu + 2 * $::env(SRAM_HALO))}]
  } elseif {[$m getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $a}]
  } else {
    set cells [expr {$cells + $a}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set tap_density [expr {$taps / ($core_area - $blocked)}]
set target 0.48
set area [expr {($cells + $macros - $tap_density * $blocked) / ($target - $tap_density)}]
puts [format "cells %.0f taps %.0f (%.3f%% of rows) macros %.0f; now %.2f%% of %.0f; core for 48%%: %.0f um2" \
  $cells $taps [expr {100 * $tap_density}] $macros [expr {100 * ($cells + $taps + $macros) / $core_area}] $core_area $area]
set aspect 1.344
set rows [expr {round(sqrt($area / $aspect) / 2.72)}]
set height [expr {$rows * 2.72}]
set sites [expr {round($area / $height / 0.46)}]
set width [expr {$sites * 0.46}]
puts [format "core %.2f x %.2f (%d sites x %d rows), %.3f:1, %.2f%%" $width $height $sites $rows [expr {$width / $height}] \
  [expr {100 * ($cells + $macros + $tap_density * ($width * $height - $blocked)) / ($width * $height)}]]
exit

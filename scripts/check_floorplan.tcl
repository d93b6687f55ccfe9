# usage: PLACED_ODB=FILE FLOW_CONFIG=flow/config.mk [CHECK_STAGE=final] openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0

proc report {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
}

proc abort {message} {
  puts "FAIL  $message"
  exit 2
}

foreach variable {PLACED_ODB FLOW_CONFIG} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    abort "cannot read $variable ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
  }
}

# targets
set target_utilization 48.0
# The outline is set for 48% at the floorplan. Placement adds port buffers, tie cells and repair buffers, up to
# 2 points on this design; outside the band the netlist has moved and the outline must be derived again.
set utilization_band {47.0 50.0}
# On the final layout the clock trees, hold buffers and antenna diodes come on top, about 2.2 points on this
# build's routed layouts: 50.24% in release 1.0 (run 9) and 50.35% in releases 1.1 and 1.2 (run 12). The band
# keeps 1.65 points in hand above them; a layout that grew more than they did has changed, and the cause must be
# found.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  set utilization_band {47.0 52.0}
}
set max_aspect 1.5
set edge_gap 60.0
set column_gap 80.0
# macros are snapped to the site width across, and up to one 6.9 um step away from their core edge
set gap_tolerance_x 0.46
set gap_tolerance_y 6.9
set top_layer met4
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set layout {
  u_table0 1 south MX
  u_table1 1 north R0
  u_table2 2 south MX
  u_table3 2 north R0
  u_delay0 3 south MX
  u_delay1 3 north R0
}
set west_ports {clk_mod mod_code mod_phase mod_dither}
set east_ports {clk_out out_data out_valid}

# flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER SRAM_HALO} {
  if {![dict exists $settings $name]} {
    abort "$::env(FLOW_CONFIG) sets no $name"
  }
}
report [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] "routing layer setting" \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], target $top_layer"
set halo_x [dict get $settings SRAM_HALO]
set halo_y $halo_x

if {[catch {read_db $::env(PLACED_ODB)} message]} {
  abort "cannot read $::env(PLACED_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$::env(PLACED_ODB) holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set die_setting [dict get $settings DIE_AREA]
set die_found [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set die_matches [expr {[llength $die_setting] == 4}]
foreach want $die_setting have $die_found {
  if {$want eq "" || abs($want - $have) > 0.005} {
    set die_matches 0
  }
}
report $die_matches "die outline" "database $die_found, DIE_AREA $die_setting"
set core_setting [dict get $settings CORE_AREA]
set core_found [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set core_matches [expr {[llength $core_setting] == 4}]
# the floorplan snaps the core to whole sites and rows
foreach want $core_setting have $core_found {
  if {$want eq "" || abs($want - $have) > 2.72} {
    set core_matches 0
  }
}
report $core_matches "core outline" "database $core_found, CORE_AREA $core_setting"
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
report [expr {$aspect <= $max_aspect}] "aspect ratio" \
  [format "%.1f x %.1f um, %.3f:1, at most %.1f:1" $core_width $core_height $aspect $max_aspect]

# instances
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set flops 0
set scan_flops 0
# SCAN_EXEMPT: name patterns of flops that may stand without a scan input, for a layout whose specification lists
# them with a reason (release 1.1's new and spare flops); every pattern must name at least one such flop
set scan_exempt {}
if {[info exists ::env(SCAN_EXEMPT)]} {
  set scan_exempt $::env(SCAN_EXEMPT)
}
set exempt_flops 0
set exempt_matches [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  lappend cells $inst
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      incr flops
      incr scan_flops
    } else {
      set listed 0
      foreach pattern $scan_exempt {
        if {[string match $pattern [$inst getName]]} {
          dict incr exempt_matches $pattern
          set listed 1
        }
      }
      if {$listed} {
        incr exempt_flops
      } else {
        incr flops
      }
    }
  }
}
report [expr {$unplaced == 0}] "placed instances" "$unplaced of [llength [$block getInsts]] unplaced"
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $unconnected] == 0}] "supply pins" \
  "[llength $unconnected] unconnected[expr {[llength $unconnected] ? ": [lrange $unconnected 0 4]" : ""}]"

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
lassign $utilization_band low high
report [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
  [format "%.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2), target %.0f%%, band %.0f to %.0f%%" \
    $utilization $cell_area $tap_area $macro_area $core_area $target_utilization $low $high]
puts [format "      core for %.0f%% with these contents: %.0f um2" $target_utilization \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $target_utilization}]]

# macros
report [expr {[llength $macros] == [llength $layout] / 4}] "macro count" \
  "[llength $macros] found, [expr {[llength $layout] / 4}] planned"
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set core_centre [expr {($core_y0 + $core_y1) / 2.0}]
set column_x {}
foreach {wrapper column row orientation} $layout {
  set found {}
  foreach inst $macros {
    if {[string match "*.$wrapper.*" [$inst getName]] && [[$inst getMaster] getName] eq $sram} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    report 0 "macro $wrapper" "[llength $found] SRAM instances match *.$wrapper.*"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  set width [expr {$x1 - $x0}]

  set want_x [expr {$core_x0 + $edge_gap + ($column - 1) * ($width + $column_gap)}]
  set column_ok [expr {$x0 >= $want_x - 0.001 && $x0 <= $want_x + $gap_tolerance_x}]
  if {$row eq "south"} {
    set gap [expr {$y0 - $core_y0}]
    set row_ok [expr {$y1 < $core_centre}]
  } else {
    set gap [expr {$core_y1 - $y1}]
    set row_ok [expr {$y0 > $core_centre}]
  }
  set gap_ok [expr {$gap >= $edge_gap - 0.001 && $gap <= $edge_gap + $gap_tolerance_y}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
  report [expr {$column_ok && $row_ok && $gap_ok && [$inst getOrient] eq $orientation && $fixed}] "macro $wrapper" \
    [format "%s at (%.2f, %.2f) %s %s, column %d starts at %.2f, %s row %.2f um from its core edge, planned %s" \
      [$inst getName] $x0 $y0 [$inst getOrient] [$inst getPlacementStatus] $column $want_x $row $gap $orientation]
}

# keep-outs
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x * $dbu}]
  set x1 [expr {[$box xMax] + $halo_x * $dbu}]
  set y0 [expr {[$box yMin] - $halo_y * $dbu}]
  set y1 [expr {[$box yMax] + $halo_y * $dbu}]
  set intruders 0
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr intruders
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other [$other getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      incr intruders
    }
  }
  report [expr {$intruders == 0}] "keep-out [lindex [split [$inst getName] .] end-1]" \
    "$intruders cells within $halo_x x $halo_y um of the macro"
}

# pins
set south_start 0.0
foreach inst $macros {
  set south_start [expr {max($south_start, [microns [[$inst getBBox] xMax]])}]
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name {}]
  if {$base in $west_ports} {
    set side west
  } elseif {$base in $east_ports} {
    set side east
  } else {
    set side south
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  foreach bpin $bpins {
    incr pins
    set box [$bpin getBBox]
    switch $side {
      west { set ok [expr {[$box xMin] == [$die xMin]}] }
      east { set ok [expr {[$box xMax] == [$die xMax]}] }
      south { set ok [expr {[$box yMin] == [$die yMin] && [microns [$box xMin]] >= $south_start}] }
    }
    if {!$ok} {
      lappend misplaced "$name ($side)"
    }
  }
}
report [expr {[llength $misplaced] == 0}] "pin sides" \
  "[expr {$pins - [llength $misplaced]}] of $pins on their edge (south from x = [format %.2f $south_start])[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set high_wires {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
report [expr {[llength $high_pins] == 0 && [llength $high_wires] == 0}] "signals up to $top_layer" \
  "[llength $high_pins] pins and [llength $high_wires] signal nets above $top_layer[expr {[llength $high_pins] ? ": [lrange $high_pins 0 4]" : ""}][expr {[llength $high_wires] ? ": [lrange $high_wires 0 4]" : ""}]"
set block_top [$block getMaxRoutingLayer]
report [expr {$block_top > 0 && $block_top <= $top_level}] "database routing layer" \
  "the database's top routing level is $block_top, $top_layer is $top_level"


# scan
report [expr {$flops > 0 && $scan_flops == $flops}] "scan flops" "$scan_flops of $flops flops have a scan input"
if {[llength $scan_exempt] > 0} {
  set unmatched {}
  foreach pattern $scan_exempt {
    if {![dict exists $exempt_matches $pattern]} {
      lappend unmatched $pattern
    }
  }
  report [expr {[llength $unmatched] == 0}] "listed flops without scan" \
    "$exempt_flops flops without a scan input match the list; patterns matching none: [llength $unmatched] $unmatched"
}
set stitched 0
foreach inst $cells {
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "note  scan chains                  not stitched yet: no scan input is connected, chains not judged"
} else {
  report [expr {$stitched == $scan_flops}] "scan chains" "$stitched of $scan_flops scan inputs connected"
  set scan_outs 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
      incr scan_outs
    }
  }
  report [expr {$scan_outs == 8}] "scan outputs" "$scan_outs of 8 scan outputs driven"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0

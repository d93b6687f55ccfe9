# tie cell padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clk_mod tree
# The gated clock leaves the root gate through root buffers, which drive the trunk buffers beside it. Each trunk
# net runs along the band to one tap. Each tap drives the leaf buffers of its region and each leaf a cluster of
# registers, so every register in the band sits four buffers below the gate. The ungated clock gets a branch of the
# same shape.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sinks_per_tap 100
set sinks_per_leaf 16
# a channel tap spans at most this much of its channel, in um
set channel_span 500
set root_count 3
set row_height [expr {round(2.72 * $dbu)}]

set gate [$block findInst [get_full_name [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *.u_cell]]]
set gated_net [[$gate findITerm GCLK] getNet]
set port_net [[$gate findITerm CLK] getNet]
lassign [$gate getLocation] gate_x gate_y

# the two SRAM rows bound the band; sinks beyond their centre lines, the SRAMs' far clock pins too, sit in the
# outer channels
set south_centre 1e12
set north_centre 0
set ::clock_keepouts {}
set halo [expr {round($::env(SRAM_HALO) * $dbu) + 2 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set south_centre [expr {min($south_centre, ([$box yMin] + [$box yMax]) / 2)}]
  set north_centre [expr {max($north_centre, ([$box yMin] + [$box yMax]) / 2)}]
}

# k groups of points {x y item} by k-means, seeded in x order; returns {x y items} for each group
proc clusters {points k} {
  set points [lsort -real -index 0 $points]
  set count [llength $points]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lrange [lindex $points [expr {int(($i + 0.5) * $count / $k)}]] 0 1]
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    set members [lrepeat $k {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    foreach list $members {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $list {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set n [expr {max(1, [llength $list])}]
      lappend centres [list [expr {round($sum_x / $n)}] [expr {round($sum_y / $n)}]]
    }
  }
  set found {}
  foreach centre $centres list $members {
    if {[llength $list]} {
      lappend found [list {*}$centre [lmap point $list {lindex $point 2}]]
    }
  }
  return $found
}

# a clock buffer at a point outside the SRAMs and their halos, driving a new net NAME_out
# A net named as an instance breaks the parasitics: SPEF reads NET:NODE as the pin NODE of the instance NET.
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  foreach box $::clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set inst [odb::dbInst_create $block $buffer $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# regions: the band, and each outer channel in spans
set groups {band {} south {} north {}}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set point [pin_point $iterm]
  set group band
  if {[lindex $point 1] < $south_centre} {
    set group south
  } elseif {[lindex $point 1] > $north_centre} {
    set group north
  }
  dict lappend groups $group $point
  $iterm disconnect
}
set regions {}
dict for {group points} $groups {
  if {![llength $points]} continue
  set k [expr {int(ceil([llength $points] / double($sinks_per_tap)))}]
  if {$group ne "band"} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set k [expr {max($k, int(ceil(([lindex $xs end] - [lindex $xs 0]) / double($dbu) / $channel_span)))}]
  }
  lappend regions {*}[clusters $points $k]
}

# taps and leaves
set taps {}
set index 0
set leaf_index 0
foreach region [lsort -real -index 0 $regions] {
  lassign $region x y iterms
  set tap [clock_buffer clk_mod_tap_$index $x $y ""]
  set points [lmap iterm $iterms {pin_point $iterm}]
  set leaves [clusters $points [expr {int(ceil([llength $points] / double($sinks_per_leaf)))}]]
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y members
    set inst [clock_buffer clk_mod_leaf_$leaf_index $leaf_x $leaf_y [[$tap findITerm X] getNet]]
    foreach iterm $members {
      $iterm connect [[$inst findITerm X] getNet]
    }
    incr leaf_index
  }
  puts [format "clk_mod_tap_%d at (%.1f, %.1f): %d sinks on %d leaves" $index [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [llength $iterms] [llength $leaves]]
  lappend taps [list $x $tap]
  incr index
}

# repeaters along a clock trunk
# A single clkbuf_16 driving two millimetres of trunk gave 0.59 ns at its tap at ss (run 6). The trunk runs along
# its own row of the band and then north or south to the tap, with repeaters at equal steps along that way so that
# no net spans more than trunk_span um. Each repeater costs about 0.4 ns at ss, so the span is the longest at which
# a clkbuf_16 still meets the clock-path slew limit: repeaters every 600 um put the latest tap 0.54 ns later.
set trunk_span 1100
proc repeat_trunk {name net from_x from_y to_x to_y span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set horizontal [expr {abs($to_x - $from_x)}]
  set length [expr {$horizontal + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / double($span * $dbu))) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    if {$along <= $horizontal} {
      set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $horizontal)}]
    }
    set repeater [clock_buffer ${name}_$i $x $y $net]
    set net [[$repeater findITerm X] getNet]
  }
  return $net
}

# root and trunk buffers beside the gate, one trunk for each tap
set roots {}
for {set i 0} {$i < $root_count} {incr i} {
  set y [expr {$gate_y + ($i - $root_count / 2) * $row_height}]
  lappend roots [clock_buffer clk_mod_root_$i [expr {$gate_x + 5 * $dbu}] $y $gated_net]
}
set index 0
foreach tap [lsort -integer -index 0 $taps] {
  set root [lindex $roots [expr {$index % $root_count}]]
  set x [expr {$gate_x + (15 + 10 * ($index / 30)) * $dbu}]
  set y [expr {$gate_y + ($index % 30 - 15) * $row_height}]
  set trunk [clock_buffer clk_mod_trunk_$index $x $y [[$root findITerm X] getNet]]
  lassign [[lindex $tap 1] getLocation] tap_x tap_y
  set net [repeat_trunk clk_mod_repeater_$index [[$trunk findITerm X] getNet] $x $y $tap_x $tap_y $trunk_span]
  [[lindex $tap 1] findITerm A] connect $net
  incr index
}

# ungated branch
# A root buffer stands in for the gate, then a branch buffer for the root buffers, a trunk buffer, a tap and
# leaves as on the gated side, with the trunk repeated in the same way. The clock muxes' test inputs, which shift
# mode alone uses, take a branch of their own from the root buffer.
set registers {}
set muxes {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $gate} continue
  if {[[[$iterm getInst] getMaster] findMTerm S] ne "NULL"} {
    lappend muxes [pin_point $iterm]
  } else {
    lappend registers [pin_point $iterm]
  }
  $iterm disconnect
}
set y [expr {$gate_y + 16 * $row_height}]
set free_root [clock_buffer clk_mod_free_root [expr {$gate_x + 5 * $dbu}] $y $port_net]
set free_branch [clock_buffer clk_mod_free_branch [expr {$gate_x + 10 * $dbu}] $y [[$free_root findITerm X] getNet]]
set free_trunk [clock_buffer clk_mod_free_trunk [expr {$gate_x + 15 * $dbu}] $y [[$free_branch findITerm X] getNet]]
lassign [lindex [clusters $registers 1] 0] x y
set free_tap [clock_buffer clk_mod_free_tap $x $y ""]
lassign [$free_trunk getLocation] trunk_x trunk_y
[$free_tap findITerm A] connect [repeat_trunk clk_mod_free_repeater [[$free_trunk findITerm X] getNet] \
  $trunk_x $trunk_y {*}[$free_tap getLocation] $trunk_span]
foreach leaf [clusters $registers [expr {int(ceil([llength $registers] / double($sinks_per_leaf)))}]] {
  lassign $leaf leaf_x leaf_y members
  set inst [clock_buffer clk_mod_leaf_$leaf_index $leaf_x $leaf_y [[$free_tap findITerm X] getNet]]
  foreach iterm $members {
    $iterm connect [[$inst findITerm X] getNet]
  }
  incr leaf_index
}
lassign [lindex [clusters $muxes 1] 0] x y members
lassign [$free_root getLocation] root_x root_y
set test [clock_buffer clk_mod_test $x $y ""]
[$test findITerm A] connect [repeat_trunk clk_mod_test_repeater [[$free_root findITerm X] getNet] \
  $root_x $root_y $x $y $trunk_span]
foreach iterm $members {
  $iterm connect [[$test findITerm X] getNet]
}
global_connect

# other domains
# A buffer beside each clock mux drives the way to the root of its tree, which the weak mux output cannot.
set other_nets {}
set fixed {}
foreach name {clk_out_root clk_reg_root u_crc.clk_aon_root} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 930 "no clock net $name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    } else {
      lappend loads $iterm
    }
  }
  set inst [clock_buffer ${name}_buffer $x [expr {$y + $row_height}] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$inst findITerm X] getNet]
  }
  lappend other_nets ${name}_buffer_out
  lappend fixed $inst
}

# The tree builder moves a root buffer to its tree, so these are legalized and fixed beside their muxes first.
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
set ::env(CTS_ARGS) [list -clk_nets $other_nets -sink_clustering_enable -balance_levels]

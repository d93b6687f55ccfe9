# constraints against the built tree
# The port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# tap balancing
# Regions with few sinks or short trunks see the clock early. The trunk of each early tap takes a buffer or delay cell
# in front of its first buffer, beside the gate, whichever brings the tap's latest register nearest to the latest of
# all taps. The cell goes at the start of the trunk because a clock net that ended on a delay cell's small input at
# the far end of its trunk took up to 23 antenna diodes (run 6), so every trunk net now ends on a clkbuf_16.
proc tap_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$next ne "" && $next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc latest {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# swapping a master drops the parasitics of its nets, so every trial estimates them again
proc master {inst name} {
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[string match clk_mod_tap_* [$inst getName]] || [$inst getName] eq "clk_mod_free_tap"} {
    dict set taps [$inst getName] [tap_sinks [get_nets -of_objects [get_pins [$inst getName]/X]]]
  }
}
set target 0.0
set plain {}
dict for {name sinks} $taps {
  dict set plain $name [latest $sinks]
  set target [expr {max($target, [dict get $plain $name])}]
}

# no cell, one cell, or a clkdlybuf4s50_1 and a second cell for the taps nearest the gate, each with the tap at
# two sizes, since a smaller tap adds 0.05 to 0.1 ns and so fills the step below the fastest cell
set cells {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_16 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
set trials {}
foreach tap_master {clkbuf_16 clkbuf_8} {
  lappend trials [list none none $tap_master]
  foreach cell $cells {
    lappend trials [list $cell none $tap_master]
  }
  foreach cell $cells {
    lappend trials [list clkdlybuf4s50_1 $cell $tap_master]
  }
}
# a tap may end up this much later than the latest, in ns, since a later tap adds to insertion and skew
set overshoot 0.02
# A smaller tap drives its leaves more slowly. Its slew is held below the clock-path limit with room for routing: a
# clkbuf_8 tap read 0.478 ns at its leaves in run 7's trial.
set tap_slew 0.40
proc leaf_slew {tap} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $tap/X]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

# first buffer of a tap's trunk, found through its repeaters
proc trunk_head {tap} {
  set inst $tap
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^clk_mod_(repeater_|free_repeater_|trunk_|free_trunk$)} [$driver getName]]} {
      return $inst
    }
    set inst $driver
  }
}

set early {}
dict for {name latest} $plain {
  if {$latest > $target - 0.05} continue
  set head [trunk_head [$block findInst $name]]
  if {![regexp {^clk_mod_(trunk_[0-9]+|free_trunk)$} [$head getName]]} {
    utl::error FLW 933 "$name: its trunk starts at [$head getName], not at a trunk buffer"
  }
  set input [[$head findITerm A] getNet]
  lassign [$head getLocation] x y
  set chain {}
  foreach stage {1 2} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set delay [odb::dbInst_create $block $master clk_mod_delay_${stage}_$name]
    set net [odb::dbNet_create $block clk_mod_delay_${stage}_${name}_out]
    $net setSigType CLOCK
    [$delay findITerm A] connect [expr {$stage == 1 ? $input : [lindex $chain end]}]
    [$delay findITerm X] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend chain $delay $net
  }
  dict set early $name [list $head $chain $input [list {none none clkbuf_16} [expr {$target - $latest}]]]
}
global_connect

# Each cell's input is connected only while the cell is in use. An unused cell left on the root net loads it, and
# a dozen of them made the taps without a cell read 0.34 ns late in run 7's trial. The first trial, with no cell
# and the large tap, is the state measured above.
foreach trial [lrange $trials 1 end] {
  lassign $trial first second tap_master
  dict for {name entry} $early {
    lassign $entry head chain input
    lassign $chain delay_1 net_1 delay_2 net_2
    master [$block findInst $name] $tap_master
    set net $input
    [$delay_1 findITerm A] disconnect
    [$delay_2 findITerm A] disconnect
    if {$first ne "none"} {
      master $delay_1 $first
      [$delay_1 findITerm A] connect $input
      set net $net_1
    }
    if {$second ne "none"} {
      master $delay_2 $second
      [$delay_2 findITerm A] connect $net_1
      set net $net_2
    }
    if {[[$head findITerm A] getNet] ne $net} {
      [$head findITerm A] disconnect
      [$head findITerm A] connect $net
    }
  }
  estimate_parasitics -placement
  dict for {name entry} $early {
    set error [expr {$target - [latest [dict get $taps $name]]}]
    if {$tap_master ne "clkbuf_16" && [leaf_slew $name] > $tap_slew} continue
    if {$error > -$overshoot && abs($error) < abs([lindex $entry 3 1])} {
      dict set early $name [lreplace $entry 3 3 [list $trial $error]]
    }
  }
}

dict for {name entry} $early {
  lassign $entry head chain input best
  lassign $chain delay_1 net_1 delay_2 net_2
  lassign $best trial error
  lassign $trial first second tap_master
  master [$block findInst $name] $tap_master
  [$head findITerm A] disconnect
  [$delay_1 findITerm A] disconnect
  [$delay_2 findITerm A] disconnect
  if {$second eq "none"} {
    odb::dbInst_destroy $delay_2
    odb::dbNet_destroy $net_2
  } else {
    master $delay_2 $second
    [$delay_2 findITerm A] connect $net_1
  }
  if {$first eq "none"} {
    odb::dbInst_destroy $delay_1
    odb::dbNet_destroy $net_1
    [$head findITerm A] connect $input
  } else {
    master $delay_1 $first
    [$delay_1 findITerm A] connect $input
    [$head findITerm A] connect [expr {$second eq "none" ? $net_1 : $net_2}]
  }
  puts [format "%s: %s, %s and %s before %s, %.3f ns before the latest tap at %.3f ns" $name $tap_master \
    $first $second [$head getName] $error $target]
}
estimate_parasitics -placement
set spread {}
dict for {name sinks} $taps {
  lappend spread [list [latest $sinks] $name]
}
set spread [lsort -real -index 0 $spread]
puts [format "tap latest arrivals after balancing: %.3f ns (%s) to %.3f ns (%s)" {*}[lindex $spread 0] \
  {*}[lindex $spread end]]

report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns

# clk_mod leaf trimming on global-route parasitics
# The leaves are balanced after the clock tree against placement estimates, and routing then moved single leaves by
# up to 0.06 ns at ss: in run 44 clk_mod_leaf_149, a clkbuf_4, read 0.05 ns after the other leaves of its tap, and
# clk_mod_leaf_19 0.06 ns before those of its own, so the skew read 0.605 ns against 0.6 ns. With the global routes
# in place, the leaf of the latest register and the leaf of the earliest one each try the other leaf masters, and
# a master is kept only where it narrows the spread of clk_mod's register arrivals. The changed cells are then
# legalized and their nets routed again.
estimate_parasitics -global_routing

set leaf_slew 0.20
set stronger {clkbuf_16 clkbuf_8}
set weaker {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
set ::leaf_trim_pins [all_registers -clock [get_clocks clk_mod] -clock_pins]

proc driver_of {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# earliest and latest late rising arrival, with their pins
proc spread {} {
  set earliest ""
  set latest ""
  foreach pin $::leaf_trim_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  return [list $earliest $latest]
}

proc leaf_slew {leaf} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $leaf]/X]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

proc master {leaf name} {
  set inst [[ord::get_db_block] findInst [get_full_name $leaf]]
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc width {ends} {
  lassign $ends earliest latest
  return [expr {[lindex $latest 0] - [lindex $earliest 0]}]
}

set ends [spread]
set start_width [width $ends]
puts [format "clk_mod register arrivals before leaf trimming: %.3f to %.3f ns" [lindex $ends 0 0] [lindex $ends 1 0]]
set changes {}
for {set round 0} {$round < 12} {incr round} {
  lassign $ends earliest latest
  set trials {}
  set late_leaf [driver_of [lindex $latest 1]]
  if {$late_leaf ne "" && [string match clk_mod_leaf_* [get_full_name $late_leaf]]} {
    lappend trials [list $late_leaf $stronger]
  }
  set early_leaf [driver_of [lindex $earliest 1]]
  if {$early_leaf ne "" && [string match clk_mod_leaf_* [get_full_name $early_leaf]]} {
    lappend trials [list $early_leaf $weaker]
  }
  set best ""
  set best_width [width $ends]
  foreach trial $trials {
    lassign $trial leaf masters
    set original [string map {sky130_fd_sc_hd__ {}} [get_property $leaf ref_name]]
    foreach name $masters {
      if {$name eq $original} continue
      master $leaf $name
      estimate_parasitics -global_routing
      set trial_width [width [spread]]
      if {$trial_width < $best_width - 0.002 && [leaf_slew $leaf] <= $leaf_slew} {
        set best [list $leaf $name $original]
        set best_width $trial_width
      }
    }
    master $leaf $original
  }
  if {$best eq ""} {
    break
  }
  lassign $best leaf name original
  master $leaf $name
  lappend changes "[get_full_name $leaf] $original -> $name"
  estimate_parasitics -global_routing
  set ends [spread]
}
puts [format "leaf trimming: %d leaves changed, spread %.3f -> %.3f ns" [llength $changes] $start_width [width $ends]]
foreach change $changes {
  puts "  $change"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# minimum input delay of the modulator inputs back to the constraints' value (see lowpower_grt.tcl)
set_input_delay -clock clk_mod -min 0.0 [get_ports {mod_code[*] mod_phase[*]}]

# The stage's timing repair has run before this step, and a repair here stops on the estimator's state after the
# master swaps (EST-0104), so the slack is only reported: the swaps move a few leaves by hundredths of a ns, and
# hold was repaired with 0.25 ns in hand.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

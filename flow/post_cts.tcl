# constraints against the built tree
# The port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# tap balancing
# Regions with few sinks or short trunks see the clock early. Each early tap takes a smaller size, a buffer at its
# input, or both, whichever brings its latest register nearest to the latest of all taps.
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

# A tap smaller than clkbuf_8 drives its leaves with a slew over the limit, so none is tried.
set trials {{clkbuf_16 none} {clkbuf_8 none} {clkbuf_16 clkbuf_16} {clkbuf_8 clkbuf_16} {clkbuf_16 clkdlybuf4s15_1}
  {clkbuf_8 clkdlybuf4s15_1} {clkbuf_16 clkdlybuf4s18_1} {clkbuf_8 clkdlybuf4s18_1} {clkbuf_16 clkdlybuf4s25_1}
  {clkbuf_8 clkdlybuf4s25_1} {clkbuf_16 clkdlybuf4s50_1} {clkbuf_8 clkdlybuf4s50_1}}
set early {}
dict for {name latest} $plain {
  if {$latest > $target - 0.05} continue
  set tap [$block findInst $name]
  set input [[$tap findITerm A] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_mod_delay_$name]
  set net [odb::dbNet_create $block clk_mod_delay_${name}_out]
  $net setSigType CLOCK
  [$delay findITerm A] connect $input
  [$delay findITerm X] connect $net
  lassign [$tap getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  dict set early $name [list $tap $delay $input $net {{clkbuf_16 none} 1e9}]
}
global_connect

# a trial without the input buffer leaves it in place, its input tied to the tap's own
foreach trial $trials {
  lassign $trial tap_master delay_master
  dict for {name entry} $early {
    lassign $entry tap delay input net
    master $tap $tap_master
    [$tap findITerm A] disconnect
    if {$delay_master eq "none"} {
      [$tap findITerm A] connect $input
    } else {
      master $delay $delay_master
      [$tap findITerm A] connect $net
    }
  }
  estimate_parasitics -placement
  dict for {name entry} $early {
    set error [expr {abs([latest [dict get $taps $name]] - $target)}]
    if {$error < [lindex $entry 4 1]} {
      dict set early $name [lreplace $entry 4 4 [list $trial $error]]
    }
  }
}

dict for {name entry} $early {
  lassign $entry tap delay input net best
  lassign [lindex $best 0] tap_master delay_master
  master $tap $tap_master
  [$tap findITerm A] disconnect
  if {$delay_master eq "none"} {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    [$tap findITerm A] connect $input
  } else {
    master $delay $delay_master
    [$tap findITerm A] connect $net
  }
  puts [format "%s: %s, input %s, %.3f ns from the latest tap at %.3f ns" $name $tap_master $delay_master \
    [lindex $best 1] $target]
}
estimate_parasitics -placement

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

# scan chains
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# clock roots
# The test clock enters on clk_mod, which is also the free root, and reaches the root gate and the clock muxes of
# the other domains, so every root is found from the port.
set clk_mod [[$block findBTerm clk_mod] getNet]
set roots [dict create [$clk_mod getName] clk_mod_free]
foreach iterm [$clk_mod getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* $master] && $pin eq "CLK"} {
    dict set roots [[[$inst findITerm GCLK] getNet] getName] clk_mod
  } elseif {[string match sky130_fd_sc_hd__mux2_* $master] && $pin eq "A1"} {
    set functional [lindex [[[$inst findITerm A0] getNet] getBTerms] 0]
    dict set roots [[[$inst findITerm X] getNet] getName] [$functional getName]
  }
}
puts "scan clock roots: $roots"

proc clock_domain {inst roots} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $roots [$net getName]]} {
      return [dict get $roots [$net getName]]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(clk)?buf_} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 930 "[$inst getName]: its clock reaches no scan clock root"
}

# scan flops by domain, the enable flops (sedfxtp) included
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__sdf* $master] && ![string match sky130_fd_sc_hd__sedf* $master]} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 931 "[$inst getName] is already stitched"
  }
  dict lappend domains [clock_domain $inst $roots] $inst
}

# placement order
# Each domain is read in horizontal stripes of 10 rows, west to east and back, from the south edge up. Stripes of
# 8 to 12 rows gave the shortest chains on this floorplan; full-height columns cross every macro twice.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stripe [expr {10 * $row_height}]
set core_bottom [[$block getCoreArea] yMin]

proc serpentine {insts stripe bottom} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] - $bottom) / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# domains follow one another from west to east, by the mean x of their flops, and the gated clk_mod domain comes
# last. Every chain then ends on a clk_mod register, so that each scan_out is a clk_mod output in functional mode,
# as its port budget has it.
set placed {}
dict for {domain insts} $domains {
  if {$domain eq "clk_mod"} continue
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend placed [list [expr {$sum / [llength $insts]}] $domain]
}
set placed [lsort -integer -index 0 $placed]
lappend placed [list 0 clk_mod]
set sequence {}
foreach entry $placed {
  set domain [lindex $entry 1]
  foreach inst [serpentine [dict get $domains $domain] $stripe $core_bottom] {
    lappend sequence [list $domain $inst]
  }
}

# cut into chains
set total [llength $sequence]
set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$total / $chain_count + ($index < $total % $chain_count)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# A synchronizer's first stage must feed its second stage alone, so it never drives a scan output or a lockup
# latch. Where one ends a chain or a domain's run, it swaps places with the nearest other flop before it.
proc first_stage {inst} {
  return [regexp {\.stage1\M} [$inst getName]]
}

set ordered {}
foreach chain $chains {
  set length [llength $chain]
  for {set position 0} {$position < $length} {incr position} {
    lassign [lindex $chain $position] domain inst
    set last [expr {$position == $length - 1 || [lindex $chain $position+1 0] ne $domain}]
    if {!$last || ![first_stage $inst]} continue
    set other [expr {$position - 1}]
    while {$other >= 0 && [lindex $chain $other 0] eq $domain && [first_stage [lindex $chain $other 1]]} {
      incr other -1
    }
    if {$other < 0 || [lindex $chain $other 0] ne $domain} {
      utl::error FLW 932 "[$inst getName] ends a run of its domain and no other flop can take its place"
    }
    set swapped [lindex $chain $other]
    lset chain $other [lindex $chain $position]
    lset chain $position $swapped
  }
  lappend ordered $chain
}
set chains $ordered

proc place_beside {inst driver} {
  set box [$driver getBBox]
  $inst setOrient [$driver getOrient]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc distance {a b} {
  set first [$a getBBox]
  set second [$b getBBox]
  return [expr {abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])}]
}

# stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# scan chains in shift order, written by flow/scan_stitch.tcl"
puts $chain_file "# chain INDEX FLOPS LOCKUP_LATCHES, then one DOMAIN FLOP or lockup LATCH line each"
set latches 0
set wire 0

for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous {}
  set previous_domain {}
  set runs {}
  set lines {}
  set chain_latches 0

  foreach entry $chain {
    lassign $entry domain inst
    if {$previous ne "" && $domain ne $previous_domain} {
      # lockup latch, transparent while the launching clock is low
      set name scan_lockup_${index}_$chain_latches
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      place_beside $latch $previous
      set location [$latch getLocation]
      puts [format "scan chain %d: %s from %s (%s) to %s (%s) at (%.1f, %.1f)" $index $name $previous_domain \
        [$previous getName] $domain [$inst getName] [expr {[lindex $location 0] / double($dbu)}] \
        [expr {[lindex $location 1] / double($dbu)}]]
      lappend lines "lockup $name"
      incr chain_latches
    }
    if {$domain ne $previous_domain} {
      lappend runs $domain 0
    }
    dict incr runs $domain
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    if {$previous ne ""} {
      incr wire [distance $previous $inst]
    }

    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    lappend lines "$domain [$inst getName]"
    set previous $inst
    set previous_domain $domain
  }

  # scan output
  # The port is tied low until now. A buffer beside the last flop keeps the port's wire off its functional net.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  place_beside $buffer $previous

  puts "scan chain $index: [llength $chain] flops, $chain_latches lockup latches, domains $runs"
  puts $chain_file "chain $index [llength $chain] $chain_latches"
  foreach line $lines {
    puts $chain_file "  $line"
  }
  incr latches $chain_latches
}
close $chain_file
puts [format "scan chains: %d flops in %d chains, %d lockup latches, %.1f mm between flops" $total $chain_count \
  $latches [expr {$wire / double($dbu) / 1000.0}]]

global_connect

# scan_en now reaches every flop, and chain ends and ports may lie far apart, so the new nets are repaired here,
# ahead of legalization, as the placement step repairs the others
estimate_parasitics -placement
repair_design_helper

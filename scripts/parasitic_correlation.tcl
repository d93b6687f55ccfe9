# usage: CORRELATION_ODB=FILE CORRELATION_DIR=DIR MACRO_VIEWS=DIR openroad -no_init -no_splash -threads 4 -exit scripts/parasitic_correlation.tcl
#
# optional: CORRELATION_SDC (default the 90 MHz grade's functional constraints), CORRELATION_SPEF (the slow-corner
# SPEF of the same database, else it is extracted here as sign-off does), CORRELATION_RC (Tcl read after the
# platform's setRC.tcl), CORRELATION_VIEWS (default "extracted global_route placement"), CORRELATION_ENDPOINTS
# (default 2000), CORRELATION_LONG (um, default 100), FLOW_HOME

set project [file normalize [file join [file dirname [info script]] ..]]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set sdc [file join $project constraints kennet_dbe_90.func.sdc]
if {[info exists ::env(CORRELATION_SDC)]} {
  set sdc $::env(CORRELATION_SDC)
}
set cell_lib [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre]
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set metals {met1 met2 met3 met4}
set cuts {mcon via via2 via3}

# Sign-off extracts with these cut resistances (ohms), because the kit's LEF has none and the platform's setRC.tcl
# leaves via3 and via4 ten and sixty times lower in the database.
set signoff_cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc abort {message} {
  puts "FAIL  $message"
  exit 2
}

proc need_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    abort "cannot read $variable ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
  }
  return [file normalize $::env($variable)]
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# one session for each view of the parasitics
if {[info exists ::env(CORRELATION_VIEW)]} {
  set view $::env(CORRELATION_VIEW)
  set work $::env(CORRELATION_DIR)
  set odb [need_file CORRELATION_ODB]
  set sram_lib [file join $::env(MACRO_VIEWS) ${sram}_TT_1p8V_25C.lib]
  foreach file [list $cell_lib $sram_lib $sdc $rules [file join $flow_home platforms sky130hd setRC.tcl]] {
    if {![file readable $file]} {
      abort "$view: cannot read $file"
    }
  }

  read_liberty $cell_lib
  read_liberty $sram_lib
  if {[catch {read_db $odb} message]} {
    abort "$view: cannot read $odb: $message"
  }
  set block [ord::get_db_block]
  source [file join $flow_home platforms sky130hd setRC.tcl]
  if {[info exists ::env(CORRELATION_RC)]} {
    source [need_file CORRELATION_RC]
  }

  # The port budgets count from the mean clock arrival, so the constraints are read again once the parasitics
  # are in. The estimates read them first too, because the router and the estimate tell clock nets by the clocks.
  proc constrain {} {
    global sdc view
    unset -nocomplain ::env(FLOW_FREE_TEST_INPUTS)
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
      abort "$view: cannot read $sdc: $message"
    }
    set_propagated_clock [all_clocks]
  }
  if {$view ne "extracted"} {
    constrain
  }

  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }

  # parasitics
  switch $view {
    extracted {
      if {[info exists ::env(CORRELATION_SPEF)]} {
        set spef [need_file CORRELATION_SPEF]
      } else {
        if {!$routed} {
          abort "extracted: $odb holds no detailed routes and CORRELATION_SPEF is not set"
        }
        dict for {layer ohms} $signoff_cuts {
          [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        set spef [file join $work extracted.spef]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
      }
      if {$routed} {
        report_wire_length -net [get_nets *] -detailed_route -verbose -file [file join $work detailed_lengths.txt]
      }
      sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
      if {[catch {read_spef $spef} message]} {
        abort "extracted: cannot read $spef: $message"
      }
      sta::set_path_divider /
      file delete -force [file join $work extracted.source]
      set channel [open [file join $work extracted.source] w]
      puts $channel $spef
      close $channel
    }
    global_route {
      # The router keeps the nets that the detailed router wired, so a routed database is stripped to its
      # placement and routed again with the project's own settings.
      if {$routed} {
        foreach net [$block getNets] {
          if {[$net getSigType] in {POWER GROUND}} continue
          $net clearGuides
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
      source [file join $project flow route.tcl]
      global_route -congestion_iterations 30

      # layer parts of the estimate
      # Each layer or cut alone carries its values and every other one is zero, so that the parts add up to the
      # estimate and a scale factor per layer can be fitted on them.
      set layer_values {}
      foreach layer $metals {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        # pF/um and kohm/um, as set_layer_rc takes them
        dict set layer_values $layer [list [expr {[est::layer_capacitance $tech_layer [sta::cmd_scene]] * 1e6}] \
          [expr {[est::layer_resistance $tech_layer [sta::cmd_scene]] * 1e-9}]]
      }
      foreach layer $cuts {
        dict set layer_values $layer [list 0 [[[ord::get_db_tech] findLayer $layer] getResistance]]
      }
      set channel [open [file join $work layer_values.tsv] w]
      dict for {layer values} $layer_values {
        puts $channel "$layer\t[join $values \t]"
      }
      close $channel
      foreach part [concat $metals $cuts] {
        foreach layer [concat li1 $metals met5] {
          set_layer_rc -layer $layer -capacitance 0 -resistance 0
        }
        foreach layer [concat $cuts via4] {
          set_layer_rc -via $layer -resistance 0
        }
        if {$part in $metals} {
          lassign [dict get $layer_values $part] capacitance resistance
          set_layer_rc -layer $part -capacitance $capacitance -resistance $resistance
        } else {
          set_layer_rc -via $part -resistance [expr {[lindex [dict get $layer_values $part] 1] * 1e-3}]
        }
        estimate_parasitics -global_routing -spef_file [file join $work global_route.$part.spef]
      }
      source [file join $flow_home platforms sky130hd setRC.tcl]
      if {[info exists ::env(CORRELATION_RC)]} {
        source $::env(CORRELATION_RC)
      }
      estimate_parasitics -global_routing -spef_file [file join $work global_route.spef]
    }
    placement {
      # pF/um and kohm/um
      set signal_capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
      set signal_resistance [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-9}]
      set clock_capacitance [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e6}]
      set clock_resistance [expr {[est::wire_clk_resistance [sta::cmd_scene]] * 1e-9}]
      set channel [open [file join $work wire_values.tsv] w]
      puts $channel "signal\t$signal_capacitance\t$signal_resistance"
      puts $channel "clock\t$clock_capacitance\t$clock_resistance"
      close $channel

      # The estimate puts a via stack at each pin, so its resistance is also taken with the wires at zero.
      set_wire_rc -signal -capacitance $signal_capacitance -resistance 0
      set_wire_rc -clock -capacitance $clock_capacitance -resistance 0
      estimate_parasitics -placement -spef_file [file join $work placement.vias.spef]
      set_wire_rc -signal -capacitance $signal_capacitance -resistance $signal_resistance
      set_wire_rc -clock -capacitance $clock_capacitance -resistance $clock_resistance
      estimate_parasitics -placement -spef_file [file join $work placement.spef]
    }
    default {
      abort "unknown view $view"
    }
  }

  constrain
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # setup slack of every endpoint
  set channel [open [file join $work $view.slack] w]
  puts $channel "worst\t[expr {[sta::worst_slack_cmd max] * 1e9}]"
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} continue
    puts $channel "[get_full_name $pin]\t$slack"
  }
  close $channel

  # clock nets, as the router and the estimate see them
  set channel [open [file join $work clock_nets.txt] w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $channel [$net getName]
    }
  }
  close $channel
  puts "END $view"
  exit 0
}

# driver
set odb [need_file CORRELATION_ODB]
if {![info exists ::env(MACRO_VIEWS)] || ![file isdirectory $::env(MACRO_VIEWS)]} {
  abort "MACRO_VIEWS is not a folder"
}
if {![info exists ::env(CORRELATION_DIR)]} {
  abort "CORRELATION_DIR is not set"
}
if {[info exists ::env(CORRELATION_SPEF)]} {
  need_file CORRELATION_SPEF
}
if {[info exists ::env(CORRELATION_RC)]} {
  need_file CORRELATION_RC
}
set work [file normalize $::env(CORRELATION_DIR)]
set ::env(CORRELATION_DIR) $work
file mkdir $work
set views [setting CORRELATION_VIEWS "extracted global_route placement"]
set endpoint_count [setting CORRELATION_ENDPOINTS 2000]
set long [setting CORRELATION_LONG 100]

foreach view $views {
  set log [file join $work $view.log]
  set ::env(CORRELATION_VIEW) $view
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] >& $log} message]
  if {$status || [catch {exec grep -q "^END $view" $log}]} {
    catch {exec grep -m3 "FAIL\\|Error" $log} found
    abort "$view session failed (see $log): $found"
  }
  puts "done  $view"
}
unset ::env(CORRELATION_VIEW)

# per-net totals
# Total capacitance (ground and coupling, pF) and the sum of all resistors (ohms) of each net, by the net's name
# with escapes removed, because the extractor and the estimate escape names differently.
proc spef_totals {file} {
  set totals {}
  set names {}
  set cap_scale 1.0
  set res_scale 1.0
  set section ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      "\*C_UNIT *" {
        set cap_scale [expr {[lindex $line 1] * [dict get {PF 1.0 FF 1e-3} [lindex $line 2]]}]
      }
      "\*R_UNIT *" {
        set res_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $line 2]]}]
      }
      "\*NAME_MAP" {
        set section map
      }
      "\*D_NET *" {
        set net [lindex [split $line] 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        } else {
          set net [string map {\\ {}} $net]
        }
        set cap [expr {[lindex [split $line] 2] * $cap_scale}]
        set res 0.0
        set section ""
      }
      "\*RES" {
        set section res
      }
      "\*END" {
        dict set totals $net [list $cap [expr {$res * $res_scale}]]
        set section ""
      }
      "\*CONN" - "\*CAP" - "\*PORTS" {
        set section ""
      }
      default {
        if {$section eq "res" && [llength [split [string trim $line]]] >= 4} {
          set res [expr {$res + [lindex [split [string trim $line]] 3]}]
        } elseif {$section eq "map" && [string match "\\**" $line]} {
          set fields [split $line]
          dict set names [lindex $fields 0] [string map {\\ {}} [lindex $fields 1]]
        }
      }
    }
  }
  close $channel
  return $totals
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  if {![llength $sorted]} {
    return nan
  }
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc read_slack {file} {
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name value
    dict set slacks $name $value
  }
  close $channel
  return $slacks
}

foreach view $views {
  if {![file readable [file join $work $view.slack]]} {
    abort "no $view.slack in $work"
  }
}
if {"extracted" ni $views} {
  abort "the comparison needs the extracted view"
}
set totals(extracted) [spef_totals [string trim [exec cat [file join $work extracted.source]]]]
set estimates {}
foreach view {global_route placement} {
  if {$view in $views} {
    set totals($view) [spef_totals [file join $work $view.spef]]
    lappend estimates $view
  }
}
set clock_nets {}
foreach name [split [string trim [exec cat [file join $work clock_nets.txt]]] \n] {
  dict set clock_nets [string map {\\ {}} $name] 1
}

# global-route parts by layer, with the estimate's own lengths
if {"global_route" in $views} {
  set layer_values {}
  set channel [open [file join $work layer_values.tsv]]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] layer capacitance resistance
    dict set layer_values $layer [list $capacitance $resistance]
  }
  close $channel
  foreach part [concat $metals $cuts] {
    set parts($part) [spef_totals [file join $work global_route.$part.spef]]
  }
}

set channel [open [file join $work nets.tsv] w]
set header "net\tkind\tlength\tlayer\tc_extracted\tr_extracted"
foreach view $estimates {
  append header "\tc_$view\tr_$view"
}
if {"global_route" in $views} {
  foreach part [concat $metals $cuts] {
    append header "\tc_$part\tr_$part"
  }
}
puts $channel $header
set rows {}
dict for {net values} $totals(extracted) {
  lassign $values c_extracted r_extracted
  if {$c_extracted <= 0} continue
  set missing 0
  foreach view $estimates {
    if {![dict exists $totals($view) $net]} {
      set missing 1
    }
  }
  if {$missing} continue
  set kind [expr {[dict exists $clock_nets $net] ? "clock" : "signal"}]
  set row [list $net $kind]
  set length 0.0
  set layer -
  set part_values {}
  if {"global_route" in $views} {
    set longest 0.0
    foreach part [concat $metals $cuts] {
      set part_value {0 0}
      if {[dict exists $parts($part) $net]} {
        set part_value [dict get $parts($part) $net]
      }
      lappend part_values {*}$part_value
      if {$part in $metals} {
        set part_length [expr {[lindex $part_value 0] / [lindex [dict get $layer_values $part] 0]}]
        set length [expr {$length + $part_length}]
        if {$part_length > $longest} {
          set longest $part_length
          set layer $part
        }
      }
    }
  }
  lappend row [format %.2f $length] $layer $c_extracted $r_extracted
  foreach view $estimates {
    lappend row {*}[dict get $totals($view) $net]
  }
  lappend row {*}$part_values
  puts $channel [join $row \t]
  lappend rows $row
}
close $channel

# ratios by layer and length
set report [open [file join $work summary.txt] w]
proc say {line} {
  puts $::report $line
  puts $line
}
set bins {0 10 50 100 250 500 1000 1e9}
set column 6
foreach view $estimates {
  say ""
  say "$view estimate over extraction, per net (median and 10 to 90% spread)"
  say [format "%-8s %-12s %6s %22s %22s" kind length nets "capacitance" "resistance"]
  foreach kind {signal clock} {
    for {set index 0} {$index < [llength $bins] - 1} {incr index} {
      set low [lindex $bins $index]
      set high [lindex $bins [expr {$index + 1}]]
      set c_ratios {}
      set r_ratios {}
      foreach row $rows {
        if {[lindex $row 1] ne $kind} continue
        set length [lindex $row 2]
        if {$length < $low || $length >= $high} continue
        lappend c_ratios [expr {[lindex $row $column] / [lindex $row 4]}]
        if {[lindex $row 5] > 0} {
          lappend r_ratios [expr {[lindex $row [expr {$column + 1}]] / [lindex $row 5]}]
        }
      }
      if {![llength $c_ratios]} continue
      set label [expr {$high > 1e8 ? ">= $low" : "$low-$high"}]
      say [format "%-8s %-12s %6d %6.3f (%5.3f-%5.3f) %6.3f (%5.3f-%5.3f)" $kind $label [llength $c_ratios] \
        [quantile $c_ratios 0.5] [quantile $c_ratios 0.1] [quantile $c_ratios 0.9] \
        [quantile $r_ratios 0.5] [quantile $r_ratios 0.1] [quantile $r_ratios 0.9]]
    }
  }
  if {"global_route" in $views} {
    say [format "%-8s %-12s %6s" "signal" "from $long um" "by main layer"]
    foreach main $metals {
      set c_ratios {}
      set r_ratios {}
      foreach row $rows {
        if {[lindex $row 1] ne "signal" || [lindex $row 3] ne $main || [lindex $row 2] < $long} continue
        lappend c_ratios [expr {[lindex $row $column] / [lindex $row 4]}]
        lappend r_ratios [expr {[lindex $row [expr {$column + 1}]] / [lindex $row 5]}]
      }
      if {![llength $c_ratios]} continue
      say [format "%-8s %-12s %6d %6.3f (%5.3f-%5.3f) %6.3f (%5.3f-%5.3f)" signal $main [llength $c_ratios] \
        [quantile $c_ratios 0.5] [quantile $c_ratios 0.1] [quantile $c_ratios 0.9] \
        [quantile $r_ratios 0.5] [quantile $r_ratios 0.1] [quantile $r_ratios 0.9]]
    }
  }
  set c_ratios {}
  foreach row $rows {
    if {[lindex $row 2] < $long && "global_route" in $views} continue
    lappend c_ratios [expr {[lindex $row $column] / [lindex $row 4]}]
  }
  puts "FIGURE ${view}_capacitance_ratio_median [format %.3f [quantile $c_ratios 0.5]]"
  incr column 2
}

# least squares of relative error
proc solve {matrix vector} {
  set size [llength $vector]
  for {set pivot 0} {$pivot < $size} {incr pivot} {
    set best $pivot
    for {set row $pivot} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $pivot]) > abs([lindex $matrix $best $pivot])} {
        set best $row
      }
    }
    set swap [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $best]
    lset matrix $best $swap
    set swap [lindex $vector $pivot]
    lset vector $pivot [lindex $vector $best]
    lset vector $best $swap
    if {abs([lindex $matrix $pivot $pivot]) < 1e-30} {
      return {}
    }
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $pivot} continue
      set factor [expr {[lindex $matrix $row $pivot] / [lindex $matrix $pivot $pivot]}]
      for {set col 0} {$col < $size} {incr col} {
        lset matrix $row $col [expr {[lindex $matrix $row $col] - $factor * [lindex $matrix $pivot $col]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $pivot]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

proc fit {samples} {
  set size [llength [lindex $samples 0 2]]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach sample $samples {
    lassign $sample target fixed columns
    set weight [expr {1.0 / ($target * $target)}]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $columns $i]
      lset vector $i [expr {[lindex $vector $i] + $weight * $xi * ($target - $fixed)}]
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $weight * $xi * [lindex $columns $j]}]
      }
    }
  }
  return [solve $matrix $vector]
}

# factor on the scaled part that brings the median of (fixed + factor * scaled) / target to 1
proc unity_factor {samples} {
  set low 0.01
  set high 100.0
  for {set step 0} {$step < 60} {incr step} {
    set factor [expr {sqrt($low * $high)}]
    set ratios [lmap sample $samples {
      lassign $sample target fixed scaled
      expr {($fixed + $factor * $scaled) / $target}
    }]
    if {[quantile $ratios 0.5] > 1.0} {
      set high $factor
    } else {
      set low $factor
    }
  }
  return $factor
}

# corrected layer values
# The extractor's own values give each layer's share: capacitance per um fitted on the detailed routes of the long
# nets, resistance from the rules at minimum width. One common factor each then brings the median of estimate over
# extraction to 1 on the nets from CORRELATION_LONG um of global-route length, which takes up the global routes'
# extra length and layer choice.
if {"global_route" in $views && [file readable [file join $work detailed_lengths.txt]]} {
  set detailed {}
  set channel [open [file join $work detailed_lengths.txt]]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "drt:" || [llength $fields] != 11} continue
    dict set detailed [string map {\\ {}} [lindex $fields 1]] [lrange $fields 2 end]
  }
  close $channel

  set samples {}
  foreach row $rows {
    set net [lindex $row 0]
    if {![dict exists $detailed $net]} continue
    lassign [dict get $detailed $net] total pins vias li1 met1 met2 met3 met4
    if {$total < $long} continue
    lappend samples [list [lindex $row 4] 0.0 [list $met1 $met2 $met3 $met4 $pins]]
  }
  set physical_c [lrange [fit $samples] 0 3]

  # rules: Metal 1 is li1, and the first entry of each RESOVER table is the minimum width
  set physical_r {}
  set channel [open $rules]
  set text [read $channel]
  close $channel
  foreach level {2 3 4 5} {
    if {![regexp "Metal $level RESOVER 0\\s*\\nDIST count \\d+ width \\S+\\s*\\n\\S+ \\S+ \\S+ (\\S+)" $text -> value]} {
      abort "no resistance for Metal $level in $rules"
    }
    lappend physical_r $value
  }

  set base [expr {6 + 2 * [llength $estimates]}]
  set c_samples {}
  set r_samples {}
  foreach row $rows {
    if {[lindex $row 2] < $long} continue
    set c_fixed [lindex $row 6]
    set c_scaled 0.0
    set r_fixed 0.0
    set r_scaled 0.0
    set index $base
    foreach part [concat $metals $cuts] {
      lassign [lindex $row $index] c_part
      set r_part [lindex $row [expr {$index + 1}]]
      lassign [dict get $layer_values $part] c_held r_held
      if {$part in $metals} {
        set position [lsearch $metals $part]
        set c_fixed [expr {$c_fixed - $c_part}]
        set c_scaled [expr {$c_scaled + $c_part * [lindex $physical_c $position] / $c_held}]
        set r_scaled [expr {$r_scaled + $r_part * [lindex $physical_r $position] / $r_held}]
      } elseif {$r_held > 0} {
        set r_fixed [expr {$r_fixed + $r_part / $r_held * [dict get $signoff_cuts $part]}]
      }
      incr index 2
    }
    lappend c_samples [list [lindex $row 4] $c_fixed $c_scaled]
    if {[lindex $row 5] > 0} {
      lappend r_samples [list [lindex $row 5] $r_fixed $r_scaled]
    }
  }
  set c_common [unity_factor $c_samples]
  set r_common [unity_factor $r_samples]
  say ""
  say [format "layer values in pF/um and kohm/um, common factors %.3f %.3f on %d nets" \
    $c_common $r_common [llength $c_samples]]
  say [format "%-6s %11s %11s %11s %7s %11s %11s %11s %7s" \
    layer c_held c_physical c_fitted ratio r_held r_physical r_fitted ratio]
  foreach layer $metals c_physical $physical_c r_physical $physical_r {
    lassign [dict get $layer_values $layer] c_held r_held
    set c_fitted [expr {$c_physical * $c_common}]
    set r_fitted [expr {$r_physical * $r_common}]
    say [format "%-6s %11.4e %11.4e %11.4e %7.3f %11.4e %11.4e %11.4e %7.3f" $layer $c_held $c_physical $c_fitted \
      [expr {$c_fitted / $c_held}] $r_held $r_physical $r_fitted [expr {$r_fitted / $r_held}]]
    puts "FIGURE layer_$layer [format "%.4e %.4e" $c_fitted $r_fitted]"
  }
}

# corrected wire values for the placement estimate, on the same long nets
# The placement estimate gives clock nets the signal wire values too, so only those are fitted.
if {"placement" in $views && [file readable [file join $work wire_values.tsv]]} {
  set wire_values {}
  set channel [open [file join $work wire_values.tsv]]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind capacitance resistance
    dict set wire_values $kind [list $capacitance $resistance]
  }
  close $channel
  set vias [spef_totals [file join $work placement.vias.spef]]
  set column [expr {6 + 2 * [lsearch $estimates placement]}]
  say ""
  say [format "%-14s %6s %11s %11s %7s %11s %11s %7s" "wire" nets c_held c_fitted ratio r_held r_fitted ratio]
  foreach kind {signal} {
    set c_samples {}
    set r_samples {}
    foreach row $rows {
      if {[lindex $row 1] ne $kind || ("global_route" in $views && [lindex $row 2] < $long)} continue
      lappend c_samples [list [lindex $row 4] 0.0 [lindex $row $column]]
      set via_resistance 0.0
      if {[dict exists $vias [lindex $row 0]]} {
        set via_resistance [lindex [dict get $vias [lindex $row 0]] 1]
      }
      if {[lindex $row 5] > 0} {
        lappend r_samples [list [lindex $row 5] $via_resistance \
          [expr {[lindex $row [expr {$column + 1}]] - $via_resistance}]]
      }
    }
    lassign [dict get $wire_values $kind] c_held r_held
    set c_scale [unity_factor $c_samples]
    set r_scale [unity_factor $r_samples]
    say [format "%-14s %6d %11.4e %11.4e %7.3f %11.4e %11.4e %7.3f" "placement $kind" [llength $c_samples] \
      $c_held [expr {$c_held * $c_scale}] $c_scale $r_held [expr {$r_held * $r_scale}] $r_scale]
    puts "FIGURE wire_$kind [format "%.4e %.4e" [expr {$c_held * $c_scale}] [expr {$r_held * $r_scale}]]"
  }
}

# endpoint slack at ss
set slacks(extracted) [read_slack [file join $work extracted.slack]]
set worst_extracted [dict get $slacks(extracted) worst]
dict unset slacks(extracted) worst
set ranked [lsort -real -index 1 [lmap {name value} $slacks(extracted) {list $name $value}]]
set chosen [lrange $ranked 0 [expr {$endpoint_count - 1}]]
say ""
say "setup slack at ss, worst [llength $chosen] endpoints of the extraction (ns)"
say [format "%-14s %8s %10s %10s %12s %8s" view worst median_diff "5-95%" "within 0.1" count]
say [format "%-14s %8.3f" extracted $worst_extracted]
puts "FIGURE extracted_worst_slack [format %.3f $worst_extracted]"
foreach view $estimates {
  set slacks($view) [read_slack [file join $work $view.slack]]
  set differences {}
  set close 0
  foreach pair $chosen {
    lassign $pair name value
    if {![dict exists $slacks($view) $name]} continue
    set difference [expr {[dict get $slacks($view) $name] - $value}]
    lappend differences $difference
    if {abs($difference) <= 0.1} {
      incr close
    }
  }
  say [format "%-14s %8.3f %10.3f %4.2f..%4.2f %12d %8d" $view [dict get $slacks($view) worst] \
    [quantile $differences 0.5] [quantile $differences 0.05] [quantile $differences 0.95] $close [llength $differences]]
  puts "FIGURE ${view}_worst_slack [format %.3f [dict get $slacks($view) worst]]"
  puts "FIGURE ${view}_within_100ps $close"
}
close $report
puts "parasitic correlation: figures in [file join $work summary.txt]"

# usage: CLOCK_CHECK_ODB=FILE MACRO_VIEWS=DIR openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl
#
# optional: CLOCK_CHECK_SPEF_SS, CLOCK_CHECK_SPEF_TT and CLOCK_CHECK_SPEF_FF (else each corner is extracted with its own rules),
# CLOCK_CHECK_PARASITICS=placement (for a database before routing), CLOCK_CHECK_DIR (work folder),
# INSERTION_LIMIT and SKEW_LIMIT (ns), CLOCK_CHECK_EXTRA_SDC (read after each mode's constraints)

set insertion_limit 3.5
set skew_limit 0.6
if {[info exists ::env(INSERTION_LIMIT)]} {
  set insertion_limit $::env(INSERTION_LIMIT)
}
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit $::env(SKEW_LIMIT)
}
set checked_clock clk_mod
set checked_mode func

set project [file normalize [file join [file dirname [info script]] ..]]
set modes [dict create \
  func [file join $project constraints kennet_dbe.func.sdc] \
  shift [file join $project constraints kennet_dbe.shift.sdc]]
set kit_lib [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
set corners [dict create \
  ss [list [file join $kit_lib sky130_fd_sc_hd__ss_100C_1v60.lib] max] \
  tt [list [file join $kit_lib sky130_fd_sc_hd__tt_025C_1v80.lib] nom] \
  ff [list [file join $kit_lib sky130_fd_sc_hd__ff_n40C_1v95.lib] min]]
set sram sky130_sram_1kbyte_1rw1r_32x256_8

proc abort {message} {
  puts "FAIL  $message"
  exit 2
}

proc need_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    abort "cannot read $variable ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
  }
  return $::env($variable)
}

# driver: one session for each corner and mode, so that only one corner's Liberty is loaded at a time
if {![info exists ::env(CLOCK_CHECK_CORNER)]} {
  set odb [file normalize [need_file CLOCK_CHECK_ODB]]
  if {![info exists ::env(MACRO_VIEWS)] || ![file isdirectory $::env(MACRO_VIEWS)]} {
    abort "MACRO_VIEWS is not a folder"
  }
  set work [file join [file dirname $odb] clock_tree_check]
  if {[info exists ::env(CLOCK_CHECK_DIR)]} {
    set work $::env(CLOCK_CHECK_DIR)
  }
  file delete -force $work
  file mkdir $work

  set failures 0
  set results {}
  foreach corner [dict keys $corners] {
    foreach mode [dict keys $modes] {
      set log [file join $work $corner.$mode.log]
      set ::env(CLOCK_CHECK_CORNER) $corner
      set ::env(CLOCK_CHECK_MODE) $mode
      set ::env(CLOCK_CHECK_DIR) $work
      set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log} message]
      set finished 0
      set channel [open $log]
      while {[gets $channel line] >= 0} {
        if {[regexp {^(pass|FAIL|note)\s} $line]} {
          puts $line
        }
        if {[regexp {^FIGURE (\S+) (\S+)} $line -> name value]} {
          dict set results $name $value
        }
        if {$line eq "END $corner $mode"} {
          set finished 1
        }
      }
      close $channel
      if {$status != 0 || !$finished} {
        if {!$finished} {
          puts "FAIL  $corner $mode session did not finish (see $log)"
        }
        incr failures
      }
    }
  }
  unset ::env(CLOCK_CHECK_CORNER)
  puts ""
  dict for {name value} $results {
    puts [format "%-36s %s" $name $value]
  }
  if {$failures} {
    puts "clock tree check: $failures of [expr {[dict size $corners] * [dict size $modes]}] sessions failed"
    exit 1
  }
  puts "clock tree check: pass"
  exit 0
}

# one corner and mode
set corner $::env(CLOCK_CHECK_CORNER)
set mode $::env(CLOCK_CHECK_MODE)
set work $::env(CLOCK_CHECK_DIR)
set odb [need_file CLOCK_CHECK_ODB]
lassign [dict get $corners $corner] cell_lib rc_corner
set sram_lib [file join $::env(MACRO_VIEWS) ${sram}_TT_1p8V_25C.lib]
foreach file [list $cell_lib $sram_lib [dict get $modes $mode]] {
  if {![file readable $file]} {
    abort "$corner $mode: cannot read $file"
  }
}

set failures 0
proc report {ok item detail} {
  global failures corner mode
  if {!$ok} {
    incr failures
  }
  puts [format "%-5s %-3s %-6s %-30s %s" [expr {$ok ? "pass" : "FAIL"}] $corner $mode $item $detail]
}

read_liberty $cell_lib
read_liberty $sram_lib
if {[catch {read_db $odb} message]} {
  abort "$corner $mode: cannot read $odb: $message"
}

# parasitics
set variable CLOCK_CHECK_SPEF_[string toupper $corner]
set spef [file join $work $corner.spef]
if {[info exists ::env(CLOCK_CHECK_PARASITICS)] && $::env(CLOCK_CHECK_PARASITICS) eq "placement"} {
  set flow_home /opt/orfs/flow
  if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
  }
  source [file join $flow_home platforms sky130hd setRC.tcl]
  estimate_parasitics -placement
  puts "note  $corner $mode placement estimate, no extracted parasitics"
} else {
  if {[info exists ::env($variable)]} {
    set spef [need_file $variable]
  } elseif {![file exists $spef]} {
    set rule_file [file join $rules rules.openrcx.sky130A.$rc_corner.calibre]
    if {![file readable $rule_file]} {
      abort "$corner $mode: cannot read $rule_file"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rule_file
    write_spef $spef
  }
  if {[catch {read_spef $spef} message]} {
    abort "$corner $mode: cannot read $spef: $message"
  }
}

# clock-path slew limits, as the constraints set them
set ::clock_path_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_recorded
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    dict set ::clock_path_limits [sta::get_name $clock] $slew
  }
  ::sta::set_slew_limit_clk_recorded $clock $transition $path_type $min_max $slew
}

# constraints of the mode, against the built tree
unset -nocomplain ::env(FLOW_FREE_TEST_INPUTS)
set ::clock_tree_built 1
if {[catch {read_sdc [dict get $modes $mode]} message]} {
  abort "$corner $mode: cannot read [dict get $modes $mode]: $message"
}
if {[info exists ::env(CLOCK_CHECK_EXTRA_SDC)]} {
  if {[catch {read_sdc [need_file CLOCK_CHECK_EXTRA_SDC]} message]} {
    abort "$corner $mode: cannot read $::env(CLOCK_CHECK_EXTRA_SDC): $message"
  }
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# unannotated nets leave wire delays out of the tree
# Tie cells and the tree builder's dummy loads, whose outputs drive no timed net, are left out of the count.
if {![info exists ::env(CLOCK_CHECK_PARASITICS)]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
    abort "$corner $mode: no parasitic annotation report"
  }
  set unannotated {}
  set untimed 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      abort "$corner $mode: cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set tie [string match *__conb_* [get_property [get_cells -of_objects $pin] ref_name]]
    if {$tie || $net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr untimed
    } else {
      lappend unannotated $name
    }
  }
  set detail "[llength $unannotated] loaded drivers without parasitics ($untimed tie or unloaded drivers left out)"
  if {[llength $unannotated]} {
    append detail ": [lrange $unannotated 0 4]"
  }
  report [expr {[llength $unannotated] == 0}] "parasitics" $detail
}

# rise or fall arrival of a clock at a pin, in ns, with the derate of the side; empty where it does not reach
proc clock_arrival {pin clock edge side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \S+ \(clock prop\)} [$path tag] -> name]} continue
      if {$name ne $clock} continue
      set time [expr {[$path arrival] * 1e9}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc reaches {pin clock} {
  foreach edge {rise fall} {
    if {[clock_arrival $pin $clock $edge max] ne ""} {
      return 1
    }
  }
  return 0
}

# clock tree of one clock: every pin that carries it, and the register and macro clock pins at its ends
proc clock_tree {clock} {
  set tree {}
  set sinks {}
  set pending {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend tree $source
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend pending [get_nets [[$bterm getNet] getName]]
    } else {
      lappend pending [get_nets -of_objects $source]
    }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![reaches $pin $clock]} continue
      lappend tree $pin
      set outputs {}
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[reaches $output $clock]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        foreach output $outputs {
          lappend tree $output
          lappend pending [get_nets -quiet -of_objects $output]
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  return [list $tree $sinks]
}

# insertion and skew
# Both come from the late rising arrivals at the sinks, so the skew is their spread under one derate.
set clock_names {}
foreach clock_object [all_clocks] {
  lappend clock_names [get_name $clock_object]
}
foreach clock [lsort $clock_names] {
  lassign [clock_tree $clock] tree sinks
  set judged [expr {$clock eq $checked_clock && $mode eq $checked_mode}]
  if {![llength $sinks]} {
    if {$judged} {
      report 0 "$clock sinks" "no register or macro clock pin found"
    } else {
      puts "note  $corner $mode $clock reaches no register"
    }
    continue
  }
  set latest {}
  set earliest {}
  set macros 0
  set missing 0
  foreach sink $sinks {
    set late [clock_arrival $sink $clock rise max]
    if {$late eq ""} {
      incr missing
      continue
    }
    set name [get_full_name $sink]
    if {[get_property [get_cells -of_objects $sink] ref_name] eq $::sram} {
      incr macros
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
      set earliest [list $late $name]
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set detail [format "%d sinks (%d SRAM clock pins), %d tree pins" [llength $sinks] $macros [llength $tree]]
  if {$judged} {
    report [expr {$missing == 0}] "$clock arrivals" "$detail, $missing without a rising arrival"
    report [expr {$insertion < $insertion_limit}] "$clock insertion" \
      [format "%.3f ns at %s, limit %.2f ns (late derate, port and root gate included)" \
        $insertion [lindex $latest 1] $insertion_limit]
    report [expr {$skew <= $skew_limit}] "$clock skew" \
      [format "%.3f ns, from %.3f ns at %s, limit %.2f ns" \
        $skew [lindex $earliest 0] [lindex $earliest 1] $skew_limit]
    puts [format "FIGURE %s_insertion_%s_ns %.3f" $clock $corner $insertion]
    puts [format "FIGURE %s_skew_%s_ns %.3f" $clock $corner $skew]
  } else {
    puts [format "note  %-3s %-6s %-30s %s, insertion %.3f ns, skew %.3f ns" $corner $mode $clock $detail $insertion $skew]
  }

  # clock-path slew at every pin of the tree
  set worst {0 ""}
  foreach pin $tree {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  if {[dict exists $::clock_path_limits $clock]} {
    set limit [expr {[dict get $::clock_path_limits $clock] * 1e9}]
    set over {}
    foreach pin $tree {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend over [format "%s %.3f" [get_full_name $pin] $slew]
      }
    }
    report [expr {[llength $over] == 0}] "$clock clock slew" \
      [format "%d of %d tree pins over %.3f ns, worst %.3f ns at %s" \
        [llength $over] [llength $tree] $limit {*}$worst]
    foreach line [lrange $over 0 9] {
      puts "      $line"
    }
  } else {
    report 0 "$clock clock slew" [format "no clock-path limit in the constraints, worst %.3f ns at %s" {*}$worst]
  }
  puts [format "FIGURE %s_clock_slew_%s_%s_ns %.3f" $clock $mode $corner [lindex $worst 0]]
}

puts "END $corner $mode"
if {$failures} {
  exit 1
}

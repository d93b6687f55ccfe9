# usage: ABSTRACT_ROLE=reference|block|model ABSTRACT_MODE=func|shift ABSTRACT_CORNER=ss|ff RESULTS_DIR=DIR
#   VIEWS_DIR=DIR ABSTRACT_WORK=DIR MACRO_VIEWS=DIR [ABSTRACT_MODEL=LIB]
#   openroad (reference, block) or sta (model) -no_init -exit scripts/abstract_check.tcl
# The reference session writes the constraints for the other two and the model's wrapper into ABSTRACT_WORK, the
# block session the block's port slacks, and the model session compares.
set design kennet_dbe
set role $::env(ABSTRACT_ROLE)
set mode $::env(ABSTRACT_MODE)
set corner $::env(ABSTRACT_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(ABSTRACT_WORK)

set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_lib $::env(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set block_table $work/$mode.$corner.block.txt
set block_sdc $work/$mode.$corner.block.sdc
set model_sdc $work/$mode.$corner.model.sdc
set wrapper $work/${design}_top.v

# The model's output tables put the outside load straight on the port's driver by its Liberty table, where the
# block sees it through the routed net, and its arcs were made with ideal slews at the inputs and clock pins. The
# first error is at most the delay that the hand-off load (0.01 pF) adds on the weakest port driver, which is
# about 0.1 ns at ss (clkdlybuf4s15_1 on out_data, 10.5 ns/pF in its model table), and the second was under
# 0.05 ns on run 6.
set tolerance 0.10

# port groups and the checks that each must have
set groups {
  west {mod_code[*] mod_phase[*]} {max min}
  dither {mod_dither[*]} {max min}
  east {out_data[*] out_valid} {max min}
  register_in {reg_req reg_we reg_addr[*] reg_wdata[*]} {max min}
  register_out {reg_ack reg_rdata[*]} {max min}
  scan {scan_in[*] scan_out[*]} {max min}
  reset_standby {por_n stby_req stby_ack} {max}
}

proc fail {message} {
  puts "abstract check $::mode $::corner: FAIL $message"
  exit 1
}

proc require {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# worst path through a port at one side, as {slack_ns path_end}; slack is "-" where nothing is timed
# A max delay that ends on a gate input without a clock (por_n in shift mode, where test_mode blocks the reset)
# has no arc in a model, so such ends are left to sign-off.
proc worst_path {port side} {
  if {[get_property $port direction] eq "input"} {
    set path_ends [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1]
  } else {
    set path_ends [find_timing_paths -to $port -path_delay $side -group_path_count 50 -endpoint_path_count 1]
  }
  set worst ""
  foreach path_end $path_ends {
    if {[$path_end target_clk] eq "NULL" && [string match */* [get_full_name [[$path_end vertex] pin]]]} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return [list - ""]
  }
  return [list [format %.4f [expr {[$worst slack] * 1e9}]] $worst]
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

proc load_block {} {
  global kit_lib corner_libs corner sram_lib views design
  require $views/${design}_$corner.spef
  read_liberty $kit_lib/[dict get $corner_libs $corner]
  read_liberty $sram_lib
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views/${design}_$corner.spef
}

if {$role eq "reference"} {
  require $views/$design.$mode.sdc
  load_block

  # hand-off constraints
  # They are read without -ignore_clock_latency. A model holds no clock latency of its own to ignore, since its
  # arcs count from its clock pins, so the bounds on por_n, stby_req, stby_ack and the crossings are compared with
  # the block's latency counted. Sign-off judges them as written.
  set handle [open $views/$design.$mode.sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set latency_kept [regsub -all -- {-ignore_clock_latency\M} $text "" text]
  set handoff_sdc $work/$mode.$corner.handoff.sdc
  set handle [open $handoff_sdc w]
  puts $handle $text
  close $handle
  read_sdc $handoff_sdc
  report_worst_slack -max
  report_worst_slack -min

  # constraints for both sessions
  # A port delay against a register's clock pin gets that pin's clock arrival at this corner in its value
  # instead (added for an input, taken off for an output), late for -max and early for -min, as the timer takes
  # it. Both sessions then read the same numbers, which also holds where a max delay replaces the clock edge and
  # the timer would drop the reference pin. The model's copy leaves out what names the block's inside: disabled
  # arcs and the SRAM's derate are already in the model's arcs, and the model's top is the wrapper.
  set kept 0
  set rewritten 0
  set dropped 0
  set block_file [open $block_sdc w]
  set model_file [open $model_sdc w]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set command [lindex [split $line] 0]
    if {$command in {set_input_delay set_output_delay} && [string match "*-reference_pin*" $line]} {
      if {![regexp {^(\S+) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value options pin rest]
          || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]
          || ![regexp {\-(max|min)\M} $options -> side]} {
        fail "unparsed line in $handoff_sdc: $line"
      }
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set arrival ""
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
          set time [expr {[$path arrival] * 1e9}]
          if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
            set arrival $time
          }
        }
      }
      $paths finish
      if {$arrival eq ""} {
        fail "no $side arrival of $clock at $pin"
      }
      if {$command eq "set_output_delay"} {
        set arrival [expr {-$arrival}]
      }
      set line "$command [format %.4f [expr {$value + $arrival}]] $options$rest"
      puts $block_file $line
      puts $model_file $line
      incr rewritten
    } elseif {$command eq "current_design"} {
      puts $block_file $line
      incr dropped
    } elseif {($command eq "set_disable_timing" && [regexp {\[get_(cells|pins) } $line])
              || ($command eq "set_timing_derate" && [string match "*get_lib_cells*sky130_sram*" $line])} {
      puts $block_file $line
      incr dropped
    } elseif {$command in {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
                           set_driving_cell set_load set_max_transition set_max_delay set_false_path
                           set_input_delay set_output_delay set_timing_derate}
              && ![regexp {\[get_(cells|pins|nets|lib_cells) } $line]} {
      puts $block_file $line
      puts $model_file $line
      incr kept
    } else {
      fail "unparsed line in $handoff_sdc: $line"
    }
  }
  close $block_file
  close $model_file
  puts "constraints: -ignore_clock_latency taken off $latency_kept bounds, $rewritten reference pins made numbers,\
    $kept commands for both, $dropped for the block only"

  # wrapper
  set widths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      if {[dict exists $widths $base]} {
        lassign [dict get $widths $base] direction high low
        dict set widths $base [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
      } else {
        dict set widths $base [list $direction $bit $bit]
      }
    } else {
      dict set widths $name [list $direction "" ""]
    }
  }
  set verilog [open $wrapper w]
  puts $verilog "module ${design}_top ([join [dict keys $widths] {, }]);"
  set connections {}
  dict for {name width} $widths {
    lassign $width direction high low
    puts $verilog "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
    lappend connections ".$name\($name\)"
  }
  puts $verilog "  $design u_block ([join $connections {, }]);"
  puts $verilog "endmodule"
  close $verilog
  exit 0
}

if {$role eq "block"} {
  require $block_sdc
  load_block
  read_sdc $block_sdc

  # srams, for the estimate mark
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set srams [$inst getName] 1
    }
  }

  # port slacks
  set table [open $block_table w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set row [list $name]
    foreach side {max min} {
      lassign [worst_path [get_ports $name] $side] slack path_end
      set through_sram 0
      if {$path_end ne ""} {
        foreach pin [[$path_end path] pins] {
          if {[dict exists $srams [file dirname [get_full_name $pin]]]} {
            set through_sram 1
          }
        }
      }
      lappend row $slack $through_sram
    }
    puts $table $row
  }
  close $table
  exit 0
}

if {$role ne "model"} {
  fail "ABSTRACT_ROLE must be reference, block or model"
}

set model $views/${design}_${mode}_$corner.lib
if {[info exists ::env(ABSTRACT_MODEL)]} {
  set model $::env(ABSTRACT_MODEL)
}
foreach path [list $model $block_table $model_sdc $wrapper] {
  require $path
}
read_liberty $kit_lib/[dict get $corner_libs $corner]
read_liberty $model
read_verilog $wrapper
link_design ${design}_top
read_sdc $model_sdc

# block slacks
set block {}
set handle [open $block_table]
foreach row [split [string trim [read $handle]] \n] {
  if {[llength $row] != 5} {
    fail "unparsed line in $block_table: $row"
  }
  lassign $row name max max_sram min min_sram
  dict set block $name [dict create max $max max_sram $max_sram min $min min_sram $min_sram]
}
close $handle
if {[lsort -dictionary [dict keys $block]] ne [port_names *]} {
  fail "the model's ports differ from the block's"
}

# comparison, group by group
puts "abstract check $mode $corner: [file tail $model] against 6_final.odb, port slacks in ns, tolerance $tolerance"
set failures 0
foreach {group patterns checks} $groups {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_names $pattern]
  }
  if {![llength $names]} {
    fail "group $group matches no port"
  }
  foreach side {max min} {
    set compared 0
    set worst ""
    set one_sided {}
    foreach name $names {
      set block_slack [dict get $block $name $side]
      set model_slack [lindex [worst_path [get_ports $name] $side] 0]
      if {$block_slack eq "-" && $model_slack eq "-"} {
        continue
      }
      if {$block_slack eq "-" || $model_slack eq "-"} {
        lappend one_sided "$name (block $block_slack, model $model_slack)"
        continue
      }
      incr compared
      set difference [expr {$model_slack - $block_slack}]
      if {$worst eq "" || abs($difference) > abs([lindex $worst 1])} {
        set worst [list $name $difference $block_slack $model_slack [dict get $block $name ${side}_sram]]
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {[llength $one_sided]} {
      set more [expr {[llength $one_sided] > 4 ? " and [expr {[llength $one_sided] - 4}] more" : ""}]
      puts "  $group $check: FAIL timed in one view only: [join [lrange $one_sided 0 3] {, }]$more"
      incr failures
    }
    if {!$compared} {
      if {$side in $checks} {
        puts "  $group $check: FAIL no paths found"
        incr failures
      }
      continue
    }
    lassign $worst name difference block_slack model_slack through_sram
    set status [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$status eq "FAIL"} {
      incr failures
    }
    set note [expr {$through_sram ? ", estimate (path through an SRAM, typical view only)" : ""}]
    puts [format "  %-13s %-5s %3d ports, worst difference %+.3f at %s (block %.3f, model %.3f): %s%s" \
      $group $check $compared $difference $name $block_slack $model_slack $status $note]
  }
}
if {$failures} {
  fail "$failures port group checks out of tolerance or not run"
}
puts "abstract check $mode $corner: pass"

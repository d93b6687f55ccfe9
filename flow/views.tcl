# usage: VIEWS_STEP=layout|constraints|timing RESULTS_DIR=DIR VIEWS_DIR=DIR VIEWS_WORK=DIR MACRO_VIEWS=DIR
#   [VIEWS_MODE=func|shift] [VIEWS_CORNER=ss|tt|ff] openroad -no_init -exit flow/views.tcl
set project [file normalize [file join [file dirname [info script]] ..]]
set design kennet_dbe
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)

set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corners [dict create \
  ss [list $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib max] \
  tt [list $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib nom] \
  ff [list $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib min]]

# the functional constraints hold test_mode and scan_en by case analysis only when this is unset
unset -nocomplain ::env(FLOW_FREE_TEST_INPUTS)

proc load_corner {corner} {
  global corners sram_lib results views design
  read_liberty [lindex [dict get $corners $corner] 0]
  read_liberty $sram_lib
  read_db $results/6_final.odb
  read_spef $views/${design}_$corner.spef
}

switch $::env(VIEWS_STEP) {
  layout {
    read_db $results/6_final.odb
    set block [ord::get_db_block]

    # abstract
    # The bterms of the clock ports are typed SIGNAL by the flow; the abstract marks them as clocks. The database
    # is not written back.
    foreach port {clk_mod clk_out clk_reg clk_aon} {
      [$block findBTerm $port] setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # netlists
    # Fill, tap and decap cells have no signal pin and stay out of the logical netlist. The power-aware netlist
    # keeps every instance, to compare against the GDS.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signal_pins
          }
        }
        if {!$signal_pins} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views/$design.v
    write_verilog -include_pwr_gnd $views/$design.pwr.v

    # parasitics, a corner each
    define_process_corner -ext_model_index 0 X
    dict for {corner view} $corners {
      extract_parasitics -ext_model_file $rules.[lindex $view 1].calibre
      write_spef $views/${design}_$corner.spef
    }
  }

  constraints {
    # Each mode's constraints are written from a session at the slow corner, so the port budgets keep the reference
    # registers chosen there. The written file no longer needs the sign-off helper.
    set mode $::env(VIEWS_MODE)
    load_corner ss
    set ::clock_tree_built 1
    read_sdc $project/constraints/$design.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/$design.$mode.sdc
  }

  timing {
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
    load_corner $corner

    # timing model from the mode's written constraints
    # The model counts an input's driving cell into every arc, so the constraints are read without it; the
    # integrating level drives the ports itself. The port delays are left out too: write_timing_model sets them
    # aside anyway, and unset_input_delay below crashes the timer on a delay with a -reference_pin.
    set constraints [open $views/$design.$mode.sdc]
    set text [read $constraints]
    close $constraints
    set model_sdc $::env(VIEWS_WORK)/$design.$mode.$corner.sdc
    set undriven [open $model_sdc w]
    foreach line [split $text \n] {
      if {![regexp {^set_(driving_cell|input_delay|output_delay) } $line]} {
        puts $undriven $line
      }
    }
    close $undriven
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    set library $views/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $library

    # setup and hold arcs with on-chip variation
    # write_timing_model sets the derates aside, so its input checks take the data and the clock tree at the same
    # speed, which on run 6 made the ss model 0.4 ns optimistic on the modulator bus. Each input check is
    # found again here with the derates in force, by the tool's own rule (data arrival less clock latency plus
    # the check for setup, the reverse for hold, worst endpoint of each clock), and replaces the model's value.
    # The clock-to-output arcs stay underated, since the integrating level's derates apply to them as cell delays.
    set checks {}
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set inputs [lmap port [all_inputs] {
      expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
    }]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set clock_port [get_full_name [get_property $clock sources]]
      set_input_delay 0 -clock $clock $inputs
      foreach port $inputs {
        foreach rf {rise fall} {
          foreach side {max min} {
            foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side \
                                -group_path_count 100000 -endpoint_path_count 1] {
              set target [$path_end target_clk]
              if {[$path_end is_unconstrained] || $target eq "NULL" || [get_name $target] ne $clock_name} {
                continue
              }
              set data [$path_end data_arrival_time]
              set latency [$path_end target_clk_delay]
              set check [$path_end margin]
              set value [expr {($side eq "max" ? $data - $latency + $check : $latency - $data + $check) * 1e9}]
              set key [list [get_full_name $port] $clock_port [expr {$side eq "max" ? "setup" : "hold"}] $rf]
              if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
                dict set checks $key $value
              }
            }
          }
        }
      }
      unset_input_delay -clock $clock $inputs
    }

    set model [open $library]
    set lines [split [read $model] \n]
    close $model
    set replaced {}
    set pin ""
    set related ""
    set type ""
    set output {}
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
      } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
        if {$type ni {setup_rising hold_rising}} {
          error "$library: $pin has a $type arc, which is not rewritten"
        }
        set key [list $pin $related [expr {$type eq "setup_rising" ? "setup" : "hold"}] $rf]
      } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);)$} $line -> head old tail] && [string match *_rising $type]} {
        if {![dict exists $checks $key]} {
          error "$library: no derated value for [join $key { }]"
        }
        set line "$head[format %.5f [dict get $checks $key]]$tail"
        dict set replaced $key 1
      }
      lappend output $line
    }
    if {[dict size $replaced] != [dict size $checks]} {
      set missing [lmap key [dict keys $checks] {expr {[dict exists $replaced $key] ? [continue] : $key}}]
      error "$library lacks arcs for [lrange $missing 0 3]"
    }
    set model [open $library w]
    puts -nonewline $model [join $output \n]
    close $model
    puts "$library: [dict size $replaced] setup and hold values with derates"

    # supply pins
    # The model lists the block's supply ports as plain inputs. They are rewritten as pg_pins on the corner's
    # voltage, so that its signal pins are the netlist's ports and nothing at the top tries to time them.
    set model [open $library]
    set text [read $model]
    close $model
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
      error "$library has no nom_voltage"
    }
    set voltage_map ""
    foreach bterm [[ord::get_db_block] getBTerms] {
      set type [$bterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set pin [$bterm getName]
      set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
      if {![regsub $pattern $text "pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $pg_type;\n    \}" text]} {
        error "$library: no plain pin $pin to rewrite"
      }
      append voltage_map "\n  voltage_map ($pin, [expr {$type eq "POWER" ? $voltage : 0}]);"
    }
    if {![regsub {voltage_unit\s*:\s*"1v";} $text "&$voltage_map" text]} {
      error "$library has no voltage_unit"
    }
    set model [open $library w]
    puts -nonewline $model $text
    close $model
  }

  default {
    error "VIEWS_STEP must be layout, constraints or timing"
  }
}

# After global placement: the SRAM read registers beside their pins (release 1.0's hook), then the spare groups.
source [file join [file dirname [info script]] read_registers.tcl]

# por_n and stby_req beside their pins
# Their only timing is a max_delay to the synchronizers, which a timing model holds as arcs made with ideal input
# slews. Placement pulled por_n's port buffer 530 um into the band (run 19), and the slew of the port's long net put
# the model 0.106 ns over the block. The port buffers go back beside their pins, where the port nets stay short.
foreach port {por_n stby_req} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 943 "$port does not enter through one port buffer"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  [lindex $loads 0] setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - 10000))}] [$core yMin]
  [lindex $loads 0] setPlacementStatus PLACED
}

# Spare groups as release 1.1 placed them (specification, Engineering changes): two inverters, two NAND2, two
# NOR2, a mux, a buffer and a resettable flop, every input on the group's own tie cell (reset high, the rest
# low), on a grid of SPARE_PITCH um over the core wherever the point is clear of the macros and a 20 um halo.
# Here they are placed as part of the design: detailed placement legalizes them with the rest. The gates, tie
# cells and tie nets are dont_touch; the flops are left free, since a dont_touch flop stops the clock tree
# builder (ODB-0370), and are listed as exempt from scan.
set spare_cells {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 mux2_2 buf_4 dfrtp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_halo 20
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($spare_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc spare_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "no master $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set groups 0
set cells 0
set area 0.0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set clear 1
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    set group spare_[incr groups]
    set tie [spare_inst sky130_fd_sc_hd__conb_1 ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    set high [odb::dbNet_create $block ${group}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set members [list $tie]
    set index 0
    foreach cell $spare_cells {
      set inst [spare_inst sky130_fd_sc_hd__$cell ${group}_[incr index]_$cell]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "RESET_B"} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      lappend members $inst
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![string match *dfrtp* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr cells
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
  }
}
# global_connect passes over dont_touch cells, so the spares and REVISION's tie cells are released while their
# supply pins are joined
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts [format "grade90: %d spare groups, %d cells, %.0f um2" $groups $cells $area]
if {$groups != 38} {
  utl::error FLW 942 "$groups spare groups placed, 38 planned (release 1.1's grid)"
}

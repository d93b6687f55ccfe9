# setup budget at ss after global routing: propagated clocks, OCV, uncertainty and global-route parasitics, as the
# flow's own stage reads them, with the failing endpoints counted by unit
# make grade90_budget
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(BUDGET_ODB)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[catch {estimate_parasitics -global_routing}]} {
  puts "budget: no global routes in the database, placement parasitics used"
  estimate_parasitics -placement
}

set out [open $::env(BUDGET_REPORT) w]
puts $out "worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"

# failing endpoints by unit, the first level of the hierarchy in the register's name
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin ./] 0]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack $pin]
  }
  lassign [dict get $units $unit] count worst worst_pin
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
  dict set units $unit [list $count $worst $worst_pin]
}
puts $out "failing endpoints by unit (count, worst slack, worst endpoint)"
dict for {unit entry} $units {
  lassign $entry count worst pin
  puts $out [format "  %-14s %5d  %7.3f  %s" $unit $count $worst $pin]
}
close $out

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
  >> $::env(BUDGET_REPORT)

# REVISION's tie cells (one conb_1 a bit, specification, Register map) keep their RTL names through the floorplan's
# tie repair, which would otherwise give each load a new tie cell of another name. dont_touch holds them.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_regs.u_revision.g_bit*.u_tie.u_cell" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
if {$held != 16} {
  utl::error FLW 940 "$held REVISION tie cells found, 16 expected"
}
puts "grade90: $held REVISION tie cells held"

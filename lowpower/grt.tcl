# global route settings of release 1.0, then the layer values fitted to the slow corner's extraction (run 23), so
# that the repair and power recovery of this stage read the wires nearer to what sign-off reads
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]

# The stage's hold repair keeps INPUT_HOLD_EXTRA (0.15 ns unless set) more on the modulator inputs' paths: in
# release 3.2's first layout the routed capture register read -0.003 ns of hold at ff from mod_code[3] after the
# 0.25 ns repair on the global routes. The minimum input delay is lowered for the stage and set back to the
# constraints' 0.0 ns by the leaf trimming after it, before the stage writes its constraints.
set input_hold_extra 0.15
if {[info exists ::env(INPUT_HOLD_EXTRA)]} {
  set input_hold_extra $::env(INPUT_HOLD_EXTRA)
}
set_input_delay -clock clk_mod -min [expr {-$input_hold_extra}] [get_ports {mod_code[*] mod_phase[*]}]

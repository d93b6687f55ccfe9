# global route settings of release 1.0, then the layer values fitted to the slow corner's extraction (run 23), so
# that the repair and power recovery of this stage read the wires nearer to what sign-off reads
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]

# The stage's hold repair keeps 0.15 ns more on the modulator inputs' paths: in release 3.2's first layout the routed
# capture register read -0.003 ns of hold at ff from mod_code[3] after the 0.25 ns repair on the global routes. The
# minimum input delay is lowered for the stage and set back to the constraints' 0.0 ns by the leaf trimming after it,
# before the stage writes its constraints.
set_input_delay -clock clk_mod -min -0.15 [get_ports {mod_code[*] mod_phase[*]}]

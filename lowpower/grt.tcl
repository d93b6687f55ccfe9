# global route settings of release 1.0, then the layer values fitted to the slow corner's extraction (run 23), so
# that the repair and power recovery of this stage read the wires nearer to what sign-off reads
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]

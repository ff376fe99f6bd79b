if { $::env(WIRE_MODEL_TCL) ne "" } {
  source $::env(WIRE_MODEL_TCL)
}
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] port_diodes.tcl]

if { $::env(WIRE_MODEL_TCL) ne "" } {
  source $::env(WIRE_MODEL_TCL)
}
source [file join [file dirname [info script]] kit_vias.tcl]

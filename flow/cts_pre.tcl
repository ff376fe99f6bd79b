if { $::env(WIRE_MODEL_TCL) ne "" } {
  source $::env(WIRE_MODEL_TCL)
}

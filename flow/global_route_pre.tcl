source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] port_diodes.tcl]

source [file join [file dirname [info script]] port_buffers.tcl]
uplevel #0 [list source [file join [file dirname [info script]] spares_scan_enable.tcl]]
source [file join [file dirname [info script]] place_repair.tcl]

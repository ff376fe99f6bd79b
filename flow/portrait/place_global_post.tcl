source [file join [file dirname [info script]] ../place_capture.tcl]

# The flow sources its hooks inside a procedure. The spare modules' procedures work on
# globals, so their script runs at the global level. The floorplan trials place without them.
if { $::env(PORTRAIT_SPARES) } {
  uplevel #0 [list source [file join [file dirname [info script]] ../spares.tcl]]
}

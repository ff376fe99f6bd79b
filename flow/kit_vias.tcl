# The platform's setRC.tcl gives every via layer 2 ohms (0.4 and 0.22 on the top vias) for
# estimates, a tenth of the technology LEF's values. On clock nets the missing resistance
# made the tree stage read the latest register 0.07 ns early, so estimates take the LEF's
# values. Given in ohms and converted to the session's unit. Contacts are left as they are,
# since setRC.tcl sets none.
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer ""
set cut 0
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set cut 0
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer } {
    set cut 0
  } elseif { $cut && $layer ne "Cont" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
  }
}
close $lef

# Parasitics of a routed stage for a later session. The database is not written here,
# because the extraction drops the router's patches.
read_db $::env(LAYOUT_ODB)

# VIA RESISTANCE
# The extraction takes a via's resistance from its cut layer, and the database holds the
# 2 ohms that the flow's stages set for estimates (setRC.tcl) against the kit's 20. Sourced
# here without Liberty, setRC.tcl even set 0.002 ohms. On route-20 such vias read the worst
# hold path 0.09 ns higher than the kit's, so the technology LEF's values are set again first.
set lef [open $::env(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef]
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
  } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "Via resistance: $layer $ohms ohms"
  }
}
close $lef

extract_parasitics -ext_model_file $::env(LAYOUT_PLATFORM)/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)

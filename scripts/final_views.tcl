read_db $env(FINAL_ODB)

# Fill, decap and antenna cells have no function and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $env(FINAL_NETLIST) -remove_cells $physical_only

source $env(FINAL_PLATFORM)/setRC.tcl
extract_parasitics -ext_model_file $env(FINAL_PLATFORM)/rcx_patterns.rules
write_spef $env(FINAL_SPEF)

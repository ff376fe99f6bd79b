# Hand-off views of the final database, in one session for each view. The abstract needs
# no timing. A timing model takes the one corner whose libraries are loaded.
if { [info exists ::env(LAYOUT_LIBS)] } {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(LAYOUT_ODB)

# ABSTRACT
if { [info exists ::env(LAYOUT_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)
}

# TIMING MODEL
if { [info exists ::env(LAYOUT_LIBERTY)] } {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  read_spef $::env(LAYOUT_SPEF)

  set design [[ord::get_db_block] getName]
  write_timing_model -library_name [file rootname [file tail $::env(LAYOUT_LIBERTY)]] \
    -cell_name $design $::env(LAYOUT_LIBERTY)
}

# Hand-off views of the final database, in one session for each view. The abstract and the
# netlists need no timing. A timing model takes the one corner whose libraries and parasitics
# are loaded.
if { [info exists ::env(LAYOUT_LIBS)] } {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(LAYOUT_ODB)

# NETLISTS
# Fill, decap and tap cells have no signal pin and stay out of the logical netlist. Antenna
# diodes have one, so they stay in, as in the parasitics.
if { [info exists ::env(LAYOUT_NETLIST)] } {
  set used {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict set used [[$instance getMaster] getName] [$instance getMaster]
  }
  set physical_only {}
  dict for {name master} $used {
    set signals 0
    foreach pin [$master getMTerms] {
      if { [$pin getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { !$signals } {
      lappend physical_only $name
    }
  }
  puts "physical-only masters: [lsort $physical_only]"
  write_verilog -remove_cells $physical_only $::env(LAYOUT_NETLIST)
  write_verilog -include_pwr_gnd $::env(LAYOUT_PHYSICAL_NETLIST)
}

# ABSTRACT
if { [info exists ::env(LAYOUT_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)
}

# TIMING MODEL
if { [info exists ::env(LAYOUT_LIBERTY)] } {
  read_sdc $::env(LAYOUT_SDC)
  read_spef $::env(LAYOUT_SPEF)

  set design [[ord::get_db_block] getName]
  write_timing_model -library_name [file rootname [file tail $::env(LAYOUT_LIBERTY)]] \
    -cell_name $design $::env(LAYOUT_LIBERTY)
}

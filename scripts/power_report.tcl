foreach lib $env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $env(POWER_NETLIST)
link_design lensel_ldp

# The constraints give clocks, drivers and loads. They are read with ideal clocks, so that
# the port budgets skip the tree, and the tree is propagated afterwards.
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $env(POWER_SPEF)

read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)

# TOTALS
report_power -digits 6

# SRAMS
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
puts "macro instances [llength $macros]"
report_power -instances $macros -digits 6

# ANNOTATION
report_activity_annotation

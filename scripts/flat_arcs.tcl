# Times the block flat from its netlist and parasitics under the conditions in which a
# timing model is read back, without derates, for the figures of the model's arcs.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_CELL)
read_spef $::env(VIEW_SPEF)

# CLOCKS AND PORTS
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_load 0.015 [all_outputs]
set_input_transition 0.1 [all_inputs]
# Functional mode, as the models are written.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# FIGURES
source [file join [file dirname [info script]] view_figures.tcl]

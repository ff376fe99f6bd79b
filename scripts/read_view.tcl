# Reads a block's timing model back and times it in a wrapper that ties each of its pins
# to a port of the same name.
read_liberty $::env(VIEW_LIBERTY)
set cell_name $::env(VIEW_CELL)
set cell [lindex [get_lib_cells */$cell_name] 0]
if { $cell eq "" } {
  error "no cell $cell_name in $::env(VIEW_LIBERTY)"
}

# WRAPPER
set ports {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while { [$iterator has_next] } {
  set port [$iterator next]
  if { [$port is_pwr_gnd] } {
    continue
  }
  set name [$port name]
  set direction [get_property [get_lib_pins $cell_name/$name] direction]
  set range ""
  if { [$port is_bus] } {
    set indices {}
    set members [$port member_iterator]
    while { [$members has_next] } {
      regexp {\[([0-9]+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$iterator finish

set wrapper $::env(VIEW_WRAPPER)
set file [open $wrapper w]
puts $file "module view_top ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  $cell_name block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design view_top

# CLOCKS AND PORTS
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
# Propagated, as the chip times the block after its own tree. With ideal clocks the timer
# takes the model's clock tree delay off the clock-to-output arcs.
set_propagated_clock [all_clocks]
set_load 0.015 [all_outputs]
set_input_transition 0.1 [all_inputs]

# FIGURES
source [file join [file dirname [info script]] view_figures.tcl]

foreach port {s_axis_tdata[0] m_axis_tready hwdata[0] hsel} {
  report_checks -from [get_ports $port] -path_delay max -format full -digits 3
  report_checks -from [get_ports $port] -path_delay min -format full -digits 3
}
report_checks -unconstrained -to [get_ports m_axis_tdata[0]] -path_delay max -format full -digits 3

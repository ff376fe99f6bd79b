# Clock to output is the arrival at an unconstrained output from the clock port's edge.
proc view_arrival { port delay } {
  set path [find_timing_paths -unconstrained -path_delay $delay -to [get_ports $port]]
  if { $path eq "" } {
    error "no path to $port"
  }
  set endpoint [lindex [get_property $path points] end]
  return [format %.3f [get_property $endpoint arrival]]
}

foreach {clock port} {clk m_axis_tdata[0] clk m_axis_tvalid clk s_axis_tready hclk hrdata[0] hclk hreadyout} {
  puts "clock_to_output $clock $port max [view_arrival $port max] min [view_arrival $port min]"
}

# A setup arc is the time that the input needs ahead of the clock port's edge.
set_input_delay 0 -clock clk [get_ports {s_axis_tdata[0] m_axis_tready}]
set_input_delay 0 -clock hclk [get_ports {hwdata[0] hsel}]
foreach {clock port} {clk s_axis_tdata[0] hclk hwdata[0]} {
  set path [find_timing_paths -from [get_ports $port] -path_delay max]
  if { $path eq "" } {
    error "no setup path from $port"
  }
  set period [get_property [get_clocks $clock] period]
  puts "setup_arc $clock $port [format %.3f [expr { $period - [get_property $path slack] }]]"
}

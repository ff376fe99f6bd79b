# CLOCKS
create_clock -name clk -period $core_clock_period [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period $bus_clock_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer or a holding
# register that the handshake keeps still, so the wire delay is bounded and no phase is assumed.
# The bound is the shorter period of the two clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for the request, address and write data from the bus side.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and synchronizers absorb any early change.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for the opposite direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Each output sees the input of a neighbouring block's buffer (about 3.5 fF) and up to about
# 75 um of wire at 0.15 fF/um before the chip adds its own repeaters, so 15 fF in all.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

# SAMPLE STREAM
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 3.6 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# RESULT STREAM
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 4.5 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 4.5 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# AHB-LITE SLAVE
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$bus_outside -max 9.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 9.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# RESETS
# hresetn is released on an hclk edge, so recovery and removal are timed against hclk like the bus inputs.
set_input_delay {*}$bus_outside -max 9.0 [get_ports hresetn]
set_input_delay {*}$bus_outside -min 0.0 [get_ports hresetn]

# rst_n has no relation to clk. Its delay is only a start point for the bound below.
set_input_delay -clock clk 0.0 [get_ports rst_n]
# rst_n is asynchronous and enters through the two-flop reset synchronizer, or directly in
# test mode, so its paths get the crossing bound instead of a single-cycle check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold or removal check on the asynchronous reset, since its release has no fixed phase.
set_false_path -hold -from [get_ports rst_n]

# TEST PORTS
# Chains 0 to 14 run on clk and chain 15 on hclk. Each mode file sets the tester's share in ns.

set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]

set_input_delay {*}$bus_outside -max $bus_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_outside -max $bus_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[15]}]

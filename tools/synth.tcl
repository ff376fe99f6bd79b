lassign $argv file_list sdc_file out_dir threads
set top lensel_ldp
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# LIBRARIES
# The standard cells come first, since the first Liberty sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# CELLS KEPT OUT
# Pads, fill, antenna diodes and the bus keeper have no place in the core logic. Latches and
# three-state drivers have no use here. Only sg13g2_dfrbp_1 is allowed as a flop, because the
# layout swaps it for its scan twin. Delay cells are left to hold repair.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner*
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_lgcp_1
}
# The kit marks its scan clock gate dont_use, but it is the only gate with a test enable.
unset_dont_use sg13g2_slgcp_1

# DESIGN RULES
# Registers keep their names and polarity so that equivalence and sign-off pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_channel
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file
# The scan bypass of the reset synchronizer takes rst_n to every clear pin of the clk domain, and
# the delay limit on rst_n then makes synthesis treat that reset as untimed. It keeps every enable
# behind such a clear as a multiplexer and infers no gate there. test_mode is held at 0 in this
# mode, so the clears come from the synchronizer, and the limit is lifted for synthesis only.
unset_path_exceptions -from [get_ports rst_n]

# SRAM CLOCK LEAD AND AIM
# The tree puts every SRAM clock pin about 1.15 ns ahead of its registers, as the flow's
# constraints give it before the tree. Without that lead the read path is the latest path of
# the estimate and sets the aim for every other one. Placement then read 0.66 ns worse than
# the estimate at 8.0 ns, so the aim keeps 8% of the period free for it.
set_clock_latency -1.15 [get_pins -hierarchical */A_CLK]
set_layout_estimate -figures {aim 0.92}

# CLOCK GATES
set_clock_gating -cells sg13g2_slgcp_1

# BUILD
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.mapped.v

# REPORTS
report_results
report_estimate -path_count 5
report_checks -path_count 10 -group_count 10
write_cell_counts -netlist $out_dir/$top.mapped.v -top $top \
  -macro_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $out_dir/$top.counts.txt

# Writes the hand-off constraints of one mode and corner from the project's constraints, timed
# on the final netlist and parasitics after the clock tree.
#
# The project's constraints count each port budget from the mean clock arrival of the block's
# registers, through a reference pin inside the block. Here the budgets move onto virtual
# clocks whose latency is that pin's arrival at this corner, so that the file needs no helper
# and no inner pin. The virtual clocks join their clock's exceptions, where
# -ignore_clock_latency drops their latency as it dropped the pin's arrival.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_CELL)

# The parasitics are read again after the constraints, as the sign-off does.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(VIEW_SPEF)

set handoff_sdc $::env(VIEW_HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $handoff_sdc.written
set source [open $handoff_sdc.written]
set lines [split [string trimright [read $source] \n] \n]
close $source
file delete $handoff_sdc.written

# REFERENCE PINS
set delay_pattern {^set_(input|output)_delay (\S+ .*-clock \[get_clocks \{)(\S+)(\}\].*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set references {}
foreach line $lines {
  if { [regexp $delay_pattern $line -> kind head clock options pin ports] } {
    dict set references $clock $pin 1
  } elseif { [string match "*-reference_pin*" $line] } {
    error "unread reference pin: $line"
  }
}

set arrivals {}
dict for {clock pins} $references {
  if { [dict size $pins] != 1 } {
    error "$clock has [dict size $pins] reference pins"
  }
  set pin [lindex [dict keys $pins] 0]
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    error "no rising arrival of $clock at $pin: $text"
  }
  dict set arrivals $clock [list $early $late]
  puts "port budgets of $clock: reference $pin, early $early, late $late"
}

# HAND-OFF FILE
set handoff [open $handoff_sdc w]
puts $handoff "# lensel_ldp, mode $::env(VIEW_MODE), corner $::env(VIEW_CORNER)"
puts $handoff "set_operating_conditions -analysis_type on_chip_variation"
set exception 0
set resolved 0
foreach line $lines {
  if { [string match "#*" $line] } {
    continue
  }
  if { [regexp $delay_pattern $line -> kind head clock options pin ports] } {
    puts $handoff "set_${kind}_delay $head${clock}_$kind$options $ports"
    incr resolved
    continue
  }
  if { [regexp {^create_clock -name (\S+) (-period \S+)} $line -> clock period] && [dict exists $arrivals $clock] } {
    lassign [dict get $arrivals $clock] early late
    puts $handoff $line
    puts $handoff "# Budgets count from the mean arrival of the $clock registers. Inputs launch at its"
    puts $handoff "# early and late arrival. Outputs are checked for setup against the late arrival and"
    puts $handoff "# for hold against the early one, hence the swapped latencies of ${clock}_output."
    puts $handoff "create_clock -name ${clock}_input $period"
    puts $handoff "set_clock_latency -min $early \[get_clocks \{${clock}_input\}\]"
    puts $handoff "set_clock_latency -max $late \[get_clocks \{${clock}_input\}\]"
    puts $handoff "create_clock -name ${clock}_output $period"
    puts $handoff "set_clock_latency -min $late \[get_clocks \{${clock}_output\}\]"
    puts $handoff "set_clock_latency -max $early \[get_clocks \{${clock}_output\}\]"
    continue
  }
  if { [regexp {^set_clock_uncertainty .* (\S+)$} $line -> clock] && [dict exists $arrivals $clock] } {
    set head [string range $line 0 end-[string length $clock]]
    puts $handoff $line
    puts $handoff "$head${clock}_input"
    puts $handoff "$head${clock}_output"
    continue
  }
  if { [regexp {^(\S+)} $line -> command] } {
    set exception [expr { $command in {set_false_path set_max_delay set_min_delay set_multicycle_path} }]
  }
  if { $exception } {
    dict for {clock times} $arrivals {
      set line [string map [list "\[get_clocks \{$clock\}\]" "\[get_clocks \{$clock ${clock}_input ${clock}_output\}\]"] $line]
    }
  }
  puts $handoff $line
}
close $handoff
puts "port delays resolved: $resolved"

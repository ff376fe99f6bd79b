# CLOCK TREE OF THE FINAL LAYOUT
# One mode and one corner a session, on the extracted wires. Arrivals are late (setup)
# arrivals of the rising edge, OCV derate included. The session exits with 1 where a limit
# is broken: insertion over 3.0 ns at the slow corner, or an SRAM clock lead outside 1.0 to
# 1.3 ns at the slow corner, which the SRAM read path needs at 8.0 ns.
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_SPEF)

set corner $::env(LAYOUT_CORNER)
set mode $::env(LAYOUT_MODE)
set judged [expr {$corner eq "slow"}]
set insertion_limit 3.0
set lead_min 1.0
set lead_max 1.3
set failures 0

proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc register_clock_pins { pins } {
  set clock_pins {}
  foreach pin $pins {
    if { [get_property $pin is_register_clock] } {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

set sram_cells [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set sram_clock_pins {}
foreach sram $sram_cells {
  lappend sram_clock_pins [get_full_name [get_pins -of_objects $sram -filter "name == A_CLK"]]
}

# The tightest set_max_transition -clock_path in the constraints' folder, if any.
set slew_limit ""
foreach sdc_file [glob -nocomplain [file join [file dirname $::env(LAYOUT_SDC)] *.sdc]] {
  set channel [open $sdc_file]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)(\s|$)} $line -> value] } {
      if { $slew_limit eq "" || $value < $slew_limit } {
        set slew_limit $value
      }
    }
  }
  close $channel
}

# INSERTION DELAY AND SKEW
# Every sink is listed in the table file; the SRAM pins are early on purpose and are
# left out of the registers' skew.
set table [open $::env(LAYOUT_CLOCK_TABLE) w]
puts $table "clock\tsink\tkind\tinsertion_ns"
foreach clock_name {clk hclk} {
  set tree_pins [get_fanout -from [get_ports $clock_name] -trace_arcs all]
  set first 1e9
  set last -1e9
  set register_first 1e9
  set register_last -1e9
  set count 0
  set stopped 0
  foreach pin [register_clock_pins $tree_pins] {
    set name [get_full_name $pin]
    set value [arrival $pin]
    # The spare flops' gates are shut in func, so their pins get no arrival there.
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
      incr stopped
      continue
    }
    set kind [expr {$name in $sram_clock_pins ? "sram" : "register"}]
    puts $table [format "%s\t%s\t%s\t%.3f" $clock_name $name $kind $value]
    set first [expr {min($first, $value)}]
    set last [expr {max($last, $value)}]
    if { $kind eq "register" } {
      set register_first [expr {min($register_first, $value)}]
      set register_last [expr {max($register_last, $value)}]
    }
    incr count
  }
  set verdict "within"
  if { $judged && $last > $insertion_limit } {
    set verdict "OVER"
    incr failures
  }
  puts [format "Insertion %s %s %s: %d sinks, %.3f to %.3f ns, %s %.1f ns%s" \
    $mode $corner $clock_name $count $first $last $verdict $insertion_limit \
    [expr {$stopped ? ", $stopped sinks with the clock shut" : ""}]]
  puts [format "Skew %s %s %s: registers %.3f to %.3f ns, skew %.3f ns" \
    $mode $corner $clock_name $register_first $register_last [expr {$register_last - $register_first}]]

  # Clock slew at every pin of the tree: judged where the constraints limit it on clock
  # paths, at every corner, else only printed.
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $slew_limit eq "" } {
    set verdict "no clock-path slew limit in the constraints"
  } elseif { $worst_slew > $slew_limit } {
    set verdict "OVER $slew_limit ns"
    incr failures
  } else {
    set verdict "within $slew_limit ns"
  }
  puts [format "Clock slew %s %s %s: %d tree pins, worst %.3f ns at %s, %s" \
    $mode $corner $clock_name [llength $tree_pins] $worst_slew $worst_pin $verdict]
}
close $table

# SRAM CLOCK LEAD
# Registers that feed an SRAM (through logic, by the arcs that the mode enables) and the
# registers that capture its read data. The lead is judged over their mean arrival; the
# lead over the earliest one bounds the SRAM's input hold.
foreach sram $sram_cells {
  set sram_name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
  set inputs [get_pins -of_objects $sram -filter "direction == input && name != A_CLK"]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set feeding [register_clock_pins [get_fanin -to $inputs -startpoints_only -trace_arcs enabled]]
  set capturing {}
  foreach endpoint [get_fanout -from $outputs -endpoints_only -trace_arcs enabled] {
    set capture_cell [get_cells -of_objects $endpoint]
    lappend capturing {*}[get_pins -of_objects $capture_cell -filter "is_register_clock == 1"]
  }
  set registers [lsort -unique [concat [lmap pin $feeding {get_full_name $pin}] [lmap pin $capturing {get_full_name $pin}]]]
  if { [llength $registers] == 0 } {
    puts "SRAM clock $mode $corner $sram_name: no register feeds or captures it, FAILED"
    incr failures
    continue
  }
  set sram_arrival [arrival $clock_pin]
  set total 0.0
  set earliest 1e9
  set latest -1e9
  foreach register $registers {
    set value [arrival [get_pins $register]]
    set total [expr {$total + $value}]
    set earliest [expr {min($earliest, $value)}]
    set latest [expr {max($latest, $value)}]
  }
  set lead [expr {$total / [llength $registers] - $sram_arrival}]
  set verdict "within"
  if { $judged && ($lead < $lead_min || $lead > $lead_max) } {
    set verdict "OUTSIDE"
    incr failures
  } elseif { !$judged } {
    set verdict "not judged at"
  }
  puts [format "SRAM clock %s %s %-14s A_CLK %.3f ns, %d registers %.3f to %.3f ns, lead %.3f ns (earliest %.3f, latest %.3f), %s %.1f to %.1f ns" \
    $mode $corner $sram_name $sram_arrival [llength $registers] $earliest $latest $lead \
    [expr {$earliest - $sram_arrival}] [expr {$latest - $sram_arrival}] $verdict $lead_min $lead_max]
}

if { $failures > 0 } {
  puts "Clock tree $mode $corner: $failures limits broken"
  exit 1
}
puts "Clock tree $mode $corner: every limit met"

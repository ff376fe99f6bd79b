# SPARE SCAN ENABLE
# The spare flops take scan enable only now, from the net that serves the
# nearest scan flop or clock gate of the design. On the unbuffered scan_en net at global
# placement they made the resize stage's buffer tree slower: its setup repair then stopped
# on scan_en with -5.3 ns and left 186 other ends short, where release 1.1 ended met.
set block [ord::get_db_block]
set gate_master $::env(SPARE_CLOCK_GATE)
set flop_master $::env(SCAN_FLOP_MASTER)

set design_pins {}
set spare_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ne $gate_master && ![string match "[regsub {_[0-9]+$} $flop_master {}]_*" $master] } {
    continue
  }
  # The spare gates take scan enable only after the tree (flow/spares_gate_enable.tcl).
  if { [string match spare_* [$inst getName]] && $master eq $gate_master } {
    continue
  }
  set iterm [$inst findITerm SCE]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { [string match spare_* [$inst getName]] } {
    lappend spare_pins [list $iterm $x $y]
  } elseif { [$iterm getNet] ne "NULL" } {
    # Buckets of 100 um, so that the search stays near
    dict lappend design_pins [list [expr {$x / 100000}] [expr {$y / 100000}]] [list [$iterm getNet] $x $y]
  }
}

set connected 0
foreach entry $spare_pins {
  lassign $entry iterm x y
  set best ""
  set best_distance Inf
  for {set reach 0} {$best eq "" && $reach < 30} {incr reach} {
    for {set i [expr {$x / 100000 - $reach}]} {$i <= $x / 100000 + $reach} {incr i} {
      for {set j [expr {$y / 100000 - $reach}]} {$j <= $y / 100000 + $reach} {incr j} {
        if { ![dict exists $design_pins [list $i $j]] } {
          continue
        }
        foreach candidate [dict get $design_pins [list $i $j]] {
          lassign $candidate net cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if { $distance < $best_distance } {
            set best_distance $distance
            set best $net
          }
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 936 "Spares: no scan enable net near [[$iterm getInst] getName]"
  }
  $iterm connect $best
  incr connected
}
puts "Spares: $connected scan enable pins on the nets of their nearest design neighbours"

# ANTENNA DIODES AT THE INPUTS
# The chip's router checks its wires into our pins against an abstract that carries no
# antenna data, so every input that reaches a gate gets a diode beside its first gate,
# the load nearest the pin. Inputs that no gate reads are left without one.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(PORT_DIODE_MASTER)]
set diodes 0
set unread {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set first NULL
  set nearest 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $first eq "NULL" || $distance < $nearest } {
      set first [$iterm getInst]
      set nearest $distance
    }
  }
  if { $first eq "NULL" } {
    lappend unread [$bterm getName]
    continue
  }

  set name "port_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
  set diode [odb::dbInst_create $block $diode_master [string trimright $name _]]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[$first getLocation]
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
check_placement -verbose
puts "Port diodes: $diodes inputs, [llength $unread] unread inputs without one ([join $unread { }])"

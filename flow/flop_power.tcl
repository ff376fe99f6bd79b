# FLOPS BACK TO THE SMALLEST SCAN FLOP
# Setup repair at placement, on ideal clocks, took a few hundred flops to the double-drive
# scan flop, which draws about twice the internal power on every clock edge. With the tree
# built each goes back to the single-drive flop where its paths keep FLOP_POWER_SETUP_MARGIN_NS
# of setup slack at the slow corner and its output load stays under FLOP_POWER_MAX_LOAD_PF,
# 80% of the smaller flop's capacitance limit (0.3 pF in the kit's Liberty).
set small_flop $::env(SCAN_FLOP_MASTER)
set small_master [[ord::get_db] findMaster $small_flop]
set cap_limit $::env(FLOP_POWER_MAX_LOAD_PF)

proc flop_slack { name } {
  return [expr {min([get_property [get_pins $name/D] slack_max], [get_property [get_pins $name/Q] slack_max])}]
}

set candidates 0
set downsized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match $::env(FLOP_POWER_MASTERS) [$master getName]] } {
    continue
  }
  incr candidates
  set name [$inst getName]
  if { [get_property [get_nets -of_objects [get_pins $name/Q]] capacitance] > $cap_limit } {
    continue
  }
  $inst swapMaster $small_master
  estimate_parasitics -placement
  if { [flop_slack $name] < $::env(FLOP_POWER_SETUP_MARGIN_NS) } {
    $inst swapMaster $master
    estimate_parasitics -placement
    continue
  }
  incr downsized
}
puts [format "Flop power: %d of %d larger scan flops back to %s" $downsized $candidates $small_flop]

# PORT BUFFERS
# The buffer at each port is kept from the later repairs, whose buffer removal can take it
# out with the buffers around it: scan_in[6] lost its buffer in integ-7, and the sign-off's
# electrical check failed there. Such a buffer keeps the size that repair gave it. The
# scan outputs' buffers are marked only after the tree, since the scan order moves them.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND}
       || (![info exists ::port_buffers_scan_out] && [string match scan_out* [$bterm getName]]) } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(input|output)\d+$} [$inst getName]] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Port buffers: $kept kept from repair"

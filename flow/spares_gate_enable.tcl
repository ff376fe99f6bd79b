# SPARE GATE ENABLE
# Each spare gate keeps its enable on its module's tie net through the tree, so the tree
# builder reads it shut and builds the tree as without spares: a gate that it read open
# took 208 more tree cells and 0.86 mW of clock power (spares-7). The enable now moves to
# the scan enable net of the module's flops. The gate's latch opens on its enable or its
# test enable, which stays tied, and the timer, which reads a gate with a tied enable as
# shut even in shift, now sees the spare flops clocked in shift, so the repairs below time
# their chain links.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match spare_*_gate [$inst getName]] } {
    continue
  }
  set module [string range [$inst getName] 0 end-5]
  set scan_net [[[$block findInst ${module}_flop0] findITerm SCE] getNet]
  set enable [$inst findITerm GATE]
  set tie_net [$enable getNet]
  $tie_net setDoNotTouch 0
  $enable disconnect
  $tie_net setDoNotTouch 1
  $enable connect $scan_net
  incr moved
}
puts "Spares: $moved gate enables moved from their tie nets to scan enable"

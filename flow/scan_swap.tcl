# SCAN FLOP SWAP
# Every plain flop becomes the scan flop with the same name and connections, SCE on
# scan_en and SCD open until the chains are stitched after the first global placement.
# The swap runs before the power grid, where the scan commands are known to fail on this
# kit. Clock gates keep their cells, their SCE is scan_en from the RTL already.

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_MASTER)]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(PLAIN_FLOP_MASTERS) [[$inst getMaster] getName]] < 0 } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# Constraints that named the old flops' pins went with them.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

puts "Scan swap: $swapped flops now $::env(SCAN_FLOP_MASTER)"

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

proc decap_cells { block } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
      lappend found "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
  }
  return [lsort $found]
}

switch $::env(DECAP_STEP) {
  plant {
    # Every 2,000th fill cell of 4 or 8 sites, in name order, becomes a decap cell
    # of the same or smaller width at the same place.
    set swaps {sg13g2_fill_4 sg13g2_decap_4 sg13g2_fill_8 sg13g2_decap_8}
    set fills [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]]
    set index 0
    set planted 0
    foreach inst $fills {
      set master [[$inst getMaster] getName]
      if { ![dict exists $swaps $master] } {
        continue
      }
      if { [incr index] % 2000 != 0 } {
        continue
      }
      set location [$inst getLocation]
      set orient [$inst getOrient]
      odb::dbInst_destroy $inst
      set decap [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $swaps $master]] decap_test_$planted]
      $decap setOrient $orient
      $decap setLocation {*}$location
      $decap setPlacementStatus PLACED
      incr planted
    }
    puts "Decap test: $planted decap cells planted"
    write_db $::env(DECAP_ODB)
  }
  remove_fillers {
    remove_fillers
  }
}

set cells [decap_cells $block]
puts "Decap test: [llength $cells] decap cells"
foreach cell $cells {
  puts "  $cell"
}

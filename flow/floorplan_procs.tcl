# CELL AREAS WITH SCAN FLOPS
# Area of every standard cell in um2, by instance in the block's order. Plain flops are
# counted at the scan flop's size, since the swap follows the floorplan.
proc outline_cell_areas { block } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_MASTER)]
  set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [lsearch -exact $::env(PLAIN_FLOP_MASTERS) [$master getName]] >= 0 } {
      dict set areas $inst $scan_area
    } else {
      dict set areas $inst [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $areas
}

# DIE AND CORE
# The die adds DIE_MARGIN_UM to the core on every side. Once the flow has rows, the floorplan
# is drawn anew on this outline. The die's width and height come back in um.
proc draw_outline { core_width core_height site } {
  set margin $::env(DIE_MARGIN_UM)
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  if { [llength [[ord::get_db_block] getRows]] > 0 } {
    initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site [$site getName]
    source $::env(MAKE_TRACKS)
  }
  return [list $die_width $die_height]
}

# SRAMS BY WRAPPER
proc sram_instances { block } {
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
      regexp {^([^/.]+)} [$inst getName] -> wrapper
      dict set srams $wrapper $inst
    }
  }
  return $srams
}

# PIN EDGE OF AN SRAM
# In R0 its pins lie on the south edge; MX turns them north, R90 east and R270 west.
proc sram_pin_edge { inst } {
  switch [$inst getOrient] {
    R0 { return south }
    MX { return north }
    R90 { return east }
    R270 { return west }
    default { error "SRAM [$inst getName] in orientation [$inst getOrient], which the floorplan does not use" }
  }
}

# HALOS
# Halos are placement blockages around each SRAM, and the instance halo marks them for
# the row cutting and for the floorplan check.
proc place_sram_halos { block srams halo } {
  set core [$block getCoreArea]
  foreach wrapper [dict keys $srams] {
    set inst [dict get $srams $wrapper]
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  }
}

# DOUT CAPTURE REGIONS
# The read data registers of each wrapper go in a band just beyond the halo on the pin
# edge, since the SRAM's clock-to-output leaves under 1 ns for the wire to them.
proc create_capture_regions { block srams halo band } {
  set groups {}
  foreach wrapper [dict keys $srams] {
    set inst [dict get $srams $wrapper]
    set box [$inst getBBox]
    switch [sram_pin_edge $inst] {
      north { set region_box [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $band}]] }
      south { set region_box [list [$box xMin] [expr {[$box yMin] - $halo - $band}] [$box xMax] [expr {[$box yMin] - $halo}]] }
      east { set region_box [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $band}] [$box yMax]] }
      west { set region_box [list [expr {[$box xMin] - $halo - $band}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]] }
    }
    set region [odb::dbRegion_create $block ${wrapper}_capture]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$region_box
    dict set groups $wrapper [odb::dbGroup_create $region ${wrapper}_capture]
  }

  foreach cell [$block getInsts] {
    if { [regexp {^([^/.]+)[/.]dout} [$cell getName] -> wrapper]
         && [dict exists $groups $wrapper] && [[$cell getMaster] isSequential] } {
      [dict get $groups $wrapper] addInst $cell
    }
  }
  dict for {wrapper group} $groups {
    puts "Capture region ${wrapper}: [llength [$group getInsts]] registers"
  }
}

# UTILIZATION BY THE RULE
# Standard-cell area over the core less the SRAMs and their halos inside the core.
proc report_rule_utilization { block srams halo } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  set core_area [expr {[$core dx] * [$core dy]}]
  set blocked_area 0
  foreach wrapper [dict keys $srams] {
    set box [[dict get $srams $wrapper] getBBox]
    set dx [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
    set dy [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
    incr blocked_area [expr {$dx * $dy}]
  }
  set free_area [expr {$core_area - $blocked_area}]
  puts [format "Floorplan: core %.2f x %.2f um, free area %.0f um2, cell area %.0f um2" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {$free_area / double($dbu * $dbu)}] [expr {$cell_area / double($dbu * $dbu)}]]
  puts [format "Floorplan: utilization by the rule %.2f %% (target %s %%)" \
    [expr {100.0 * $cell_area / $free_area}] $::env(TARGET_UTILIZATION)]
}

# GLOBAL CONNECTIONS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect

  set_voltage_domain -name CORE -power VDD -ground VSS
}

# SPARE MODULES
# Spare modules go in after global placement: a regular grid over the logic strips, more
# beside the logic named by SPARE_FOCUS_*, and a few in each channel between SRAM columns.
# Every cell is named spare_<module>_<role> and placed FIRM, so legalization moves the
# placed logic around it. Logic cells, tie cells and tie nets are dont_touch. The flops and
# their clock gate are not, because the tree builder must reconnect their clock pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SRAM_HALO_UM) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set site_x0 [$core xMin]

proc um { value } {
  return [expr {$value / double($::dbu)}]
}

# SRAMS, STRIPS AND CHANNELS
# SRAM rows closer than the back-to-back band form one band (the middle band). A strip is
# the span between bands, a channel the gap between neighbouring SRAMs of a band.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    lappend srams $inst
  }
}
set band_gap [expr {round(($::env(SRAM_BACK_TO_BACK_UM) + 2 * $::env(SRAM_HALO_UM)) * $dbu)}]
set bands {}
foreach sram [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams] {
  set box [$sram getBBox]
  set last [lindex $bands end]
  if { $last ne "" && [$box yMin] - [lindex $last 1] <= $band_gap } {
    lset bands end 1 [expr {max([lindex $last 1], [$box yMax])}]
    lset bands end 2 [concat [lindex $last 2] $sram]
  } else {
    lappend bands [list [$box yMin] [$box yMax] [list $sram]]
  }
}

set strips {}
for {set index 1} {$index < [llength $bands]} {incr index} {
  set bottom [expr {[lindex $bands [expr {$index - 1}] 1] + $halo}]
  set top [expr {[lindex $bands $index 0] - $halo}]
  if { $top - $bottom > $band_gap } {
    lappend strips [list [$core xMin] $bottom [$core xMax] $top]
  }
}

set channels {}
foreach band $bands {
  lassign $band low high members
  set columns {}
  foreach sram $members {
    dict lappend columns [[$sram getBBox] xMin] $sram
  }
  set edges [lsort -integer [dict keys $columns]]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set west [lindex [dict get $columns [lindex $edges [expr {$index - 1}]]] 0]
    set east [lindex [dict get $columns [lindex $edges $index]] 0]
    lappend channels [list [expr {[[$west getBBox] xMax] + $halo}] [expr {max($low - $halo, [$core yMin])}] \
                           [expr {[[$east getBBox] xMin] - $halo}] [expr {min($high + $halo, [$core yMax])}]]
  }
}
# Turned SRAMs stand in columns instead: a strip is the span between neighbouring columns
# over the columns' height, and the band below the columns is one more strip.
set turned 0
foreach sram $srams {
  if { [$sram getOrient] in {R90 R270} } {
    set turned 1
  }
}
if { $turned } {
  set columns {}
  set bottom [$core yMax]
  foreach sram [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] {
    set box [$sram getBBox]
    set bottom [expr {min($bottom, [$box yMin])}]
    set last [lindex $columns end]
    if { $last ne "" && [$box xMin] - [lindex $last 1] <= $band_gap } {
      lset columns end 1 [expr {max([lindex $last 1], [$box xMax])}]
    } else {
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set strips {}
  for {set index 1} {$index < [llength $columns]} {incr index} {
    set west [expr {[lindex $columns [expr {$index - 1}] 1] + $halo}]
    set east [expr {[lindex $columns $index 0] - $halo}]
    if { $east - $west > $band_gap } {
      lappend strips [list $west [expr {max($bottom - $halo, [$core yMin])}] $east [$core yMax]]
    }
  }
  if { $bottom - $halo - [$core yMin] > $band_gap } {
    lappend strips [list [$core xMin] [$core yMin] [$core xMax] [expr {$bottom - $halo}]]
  }
  set channels {}
}
puts "Spares: [llength $strips] strips, [llength $channels] channels"

# ROWS AND KEEP-OUTS
# Row pieces by height; modules stay out of the SRAM capture bands, which are full, and off
# every fixed cell. The link regions are deep enough to take a module.
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $row_pieces]]

set keep_out {}
foreach region [$block getRegions] {
  if { ![string match *_capture [$region getName]] } {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 1
    }
  }
  return 0
}

# Row piece that holds [x0, x1] at row bottom y, or "".
proc row_piece { y x0 x1 } {
  if { ![dict exists $::row_pieces $y] } {
    return ""
  }
  foreach piece [dict get $::row_pieces $y] {
    if { [lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1] } {
      return $piece
    }
  }
  return ""
}

# MIX
# Logic cells by role, then the tie cell. The flops are the design's own scan flop, behind
# the spare clock gate.
set logic_roles {}
foreach {role master} $::env(SPARE_LOGIC) {
  dict set logic_roles $role [$db findMaster $master]
}
set gate_master [$db findMaster $::env(SPARE_CLOCK_GATE)]
set flop_master [$db findMaster $::env(SCAN_FLOP_MASTER)]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_fanout $::env(SPARE_TIE_FANOUT)

set tied_inputs 2
dict for {role master} $logic_roles {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
      incr tied_inputs
    }
  }
}
set tie_count [expr {($tied_inputs + 2 + $tie_fanout - 1) / $tie_fanout}]

# Masters of one module, widest first, and the module's footprint in rows.
set module_cells [list gate $gate_master flop0 $flop_master flop1 $flop_master]
dict for {role master} $logic_roles {
  lappend module_cells $role $master
}
for {set index 0} {$index < $tie_count} {incr index} {
  lappend module_cells tie$index $tie_master
}
set module_cells [lsort -stride 2 -index 1 -decreasing \
  -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $module_cells]

# Cells go row by row into the row that is least full, which keeps the footprint compact.
proc module_layout { rows } {
  set fill [lrepeat $rows 0]
  set layout {}
  foreach {role master} $::module_cells {
    set row 0
    for {set index 1} {$index < $rows} {incr index} {
      if { [lindex $fill $index] < [lindex $fill $row] } {
        set row $index
      }
    }
    lappend layout $role $master $row [lindex $fill $row]
    lset fill $row [expr {[lindex $fill $row] + [$master getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$fill]
  set width [expr {($width + $::site_width - 1) / $::site_width * $::site_width}]
  return [list $layout $width]
}
set strip_layout [module_layout $::env(SPARE_STRIP_MODULE_ROWS)]
set channel_layout [module_layout $::env(SPARE_CHANNEL_MODULE_ROWS)]

# PLACES
# A module sits on consecutive rows from its bottom row. The search walks out from the
# wanted spot, a row and a few sites at a time, to the first place that is free.
set taken {}

proc place_free { x y width rows } {
  set height [expr {$rows * $::row_height}]
  set bottom_index [lsearch -exact $::row_bottoms $y]
  if { $bottom_index < 0 || $bottom_index + $rows > [llength $::row_bottoms] } {
    return 0
  }
  for {set row 0} {$row < $rows} {incr row} {
    set row_y [lindex $::row_bottoms [expr {$bottom_index + $row}]]
    if { $row_y != $y + $row * $::row_height || [row_piece $row_y $x [expr {$x + $width}]] eq "" } {
      return 0
    }
  }
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  return [expr {![overlaps $box $::keep_out] && ![overlaps $box $::taken]}]
}

proc find_place { x y width rows area { west_fixed 0 } } {
  lassign $area ax0 ay0 ax1 ay1
  set step [expr {4 * $::site_width}]
  set x [expr {$x - $width / 2}]
  set y [expr {$y - $rows * $::row_height / 2}]
  for {set reach 0} {$reach <= 60} {incr reach} {
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy} {
      set xs [expr {$west_fixed ? [list 0] : [list [expr {$reach - abs($dy)}] [expr {abs($dy) - $reach}]]}]
      if { $west_fixed && abs($dy) != $reach } {
        continue
      }
      foreach dx [lsort -unique -integer $xs] {
        set row_index [lsearch -bisect -integer $::row_bottoms $y]
        set row_index [expr {max(0, $row_index) + $dy}]
        if { $row_index < 0 || $row_index >= [llength $::row_bottoms] } {
          continue
        }
        set place_y [lindex $::row_bottoms $row_index]
        set place_x [expr {$x + $dx * $step}]
        set place_x [expr {$::site_x0 + ($place_x - $::site_x0 + $::site_width - 1) / $::site_width * $::site_width}]
        if { $place_x < $ax0 || $place_x + $width > $ax1 || $place_y < $ay0
             || $place_y + $rows * $::row_height > $ay1 } {
          continue
        }
        if { [place_free $place_x $place_y $width $rows] } {
          return [list $place_x $place_y]
        }
      }
    }
  }
  return ""
}

# WANTED SPOTS
# The grid: every strip in even steps of at most SPARE_PITCH_UM across and
# SPARE_ROW_PITCH_UM up, each module in the middle of its cell of the grid.
set wanted {}
set strip_index 0
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / (double($::env(SPARE_PITCH_UM)) * $dbu)))}]
  set rows [expr {int(ceil(($y1 - $y0) / (double($::env(SPARE_ROW_PITCH_UM)) * $dbu)))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend wanted [list s[expr {$strip_index + 1}] [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}] \
                        [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}] strip $strip]
    }
  }
  incr strip_index
}

# Channels: modules against the channel's west side, so that its east part stays free
# for the tracks that cross it, one for every SPARE_CHANNEL_PITCH_UM of its length.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set count [expr {int(ceil(($y1 - $y0) / (double($::env(SPARE_CHANNEL_PITCH_UM)) * $dbu)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend wanted [list chan $x0 [expr {round($y0 + ($index + 0.5) * ($y1 - $y0) / $count)}] channel $channel]
  }
}

# Focus groups: a finer grid over the middle half of the group's cells in each direction,
# without further spots that already have a module closer than half the finer pitch.
set focus_pitch [expr {double($::env(SPARE_FOCUS_PITCH_UM)) * $dbu}]
foreach group $::env(SPARE_FOCUS_GROUPS) {
  set patterns $::env(SPARE_FOCUS_[string toupper $group])
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 931 "Spares: no instance matches focus group $group ($patterns)"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  set gx0 [lindex $xs [expr {$count / 4}]]
  set gx1 [lindex $xs [expr {$count * 3 / 4}]]
  set gy0 [lindex $ys [expr {$count / 4}]]
  set gy1 [lindex $ys [expr {$count * 3 / 4}]]
  set columns [expr {max(1, int(ceil(($gx1 - $gx0) / $focus_pitch)))}]
  set rows [expr {max(1, int(ceil(($gy1 - $gy0) / $focus_pitch)))}]
  # Spots go in the strip nearest the group's middle (part of u_ahb sits in a channel).
  set middle [expr {($gy0 + $gy1) / 2}]
  set centre [expr {($gx0 + $gx1) / 2}]
  set area ""
  set best Inf
  foreach strip $strips {
    set distance [expr {max(0, [lindex $strip 1] - $middle, $middle - [lindex $strip 3])
                        + max(0, [lindex $strip 0] - $centre, $centre - [lindex $strip 2])}]
    if { $distance < $best } {
      set best $distance
      set area $strip
    }
  }
  set gy0 [expr {max($gy0, [lindex $area 1])}]
  set gy1 [expr {max($gy0, min($gy1, [lindex $area 3]))}]
  set gx0 [expr {max($gx0, [lindex $area 0])}]
  set gx1 [expr {max($gx0, min($gx1, [lindex $area 2]))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($gx0 + ($column + 0.5) * ($gx1 - $gx0) / $columns)}]
      set y [expr {round($gy0 + ($row + 0.5) * ($gy1 - $gy0) / $rows)}]
      lappend wanted [list $group $x $y focus $area]
    }
  }
}

# PLACE THE FOOTPRINTS
set modules {}
set counters {}
foreach spot $wanted {
  lassign $spot prefix x y kind area
  # A focus group keeps its first spot in any case, so that each has a module of its own.
  if { $kind eq "focus" && [dict exists $counters $prefix] } {
    set near 0
    foreach module $modules {
      lassign [lindex $module 2] mx0 my0 mx1 my1
      if { abs(($mx0 + $mx1) / 2 - $x) + abs(($my0 + $my1) / 2 - $y) < $focus_pitch / 2 } {
        set near 1
      }
    }
    if { $near } {
      continue
    }
  }
  if { $kind eq "channel" } {
    lassign $channel_layout layout width
    set rows $::env(SPARE_CHANNEL_MODULE_ROWS)
    set place [find_place [expr {$x + $width / 2}] $y $width $rows $area 1]
  } else {
    lassign $strip_layout layout width
    set rows $::env(SPARE_STRIP_MODULE_ROWS)
    set place [find_place $x $y $width $rows $area]
  }
  if { $place eq "" } {
    utl::error FLW 933 "Spares: no room for a module near ([um $x], [um $y]) um"
  }
  lassign $place px py
  set box [list $px $py [expr {$px + $width}] [expr {$py + $rows * $row_height}]]
  lappend taken $box
  set number [expr {[dict exists $counters $prefix] ? [dict get $counters $prefix] : 0}]
  dict set counters $prefix [expr {$number + 1}]
  lappend modules [list [format "%s_%02d" $prefix $number] $layout $box $prefix]
}

# CLOCK AND RESET BY DOMAIN
# A module of SPARE_BUS_GROUPS takes the bus clock, any other the clock of the scan flop
# nearest to it. Its flops' reset is the root of the reset net that the flops of that
# domain share most: back through buffers to a driver that is not one, or to the buffer
# of a port. Scan enable follows after repair (flow/spares_scan_enable.tcl).
set scan_family "[regsub {_[0-9]+$} $::env(SCAN_FLOP_MASTER) {}]_*"

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_root { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if { [llength [$input getBTerms]] > 0 } {
      break
    }
    set net $input
  }
  return $net
}

proc clock_port { net } {
  global clock_port_of
  if { [info exists clock_port_of($net)] } {
    return $clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set port [$bterm getName]
    }
  }
  if { $port eq "" } {
    set driver [net_driver $net]
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if { $input eq "NULL" } {
        set input [$inst findITerm A]
      }
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set clock_port_of($net) $port
  return $port
}

set flops_by_domain {}
set reset_votes {}
foreach inst [$block getInsts] {
  if { ![string match $scan_family [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if { $domain ni [list $::env(SCAN_CORE_CLOCK) $::env(SCAN_BUS_CLOCK)] } {
    continue
  }
  dict lappend flops_by_domain $domain $inst
  dict incr reset_votes [list $domain [net_root [[$inst findITerm RESET_B] getNet]]]
}

proc most_voted { votes } {
  set best ""
  set most 0
  dict for {key count} $votes {
    if { $count > $most } {
      set most $count
      set best $key
    }
  }
  return $best
}
foreach domain [dict keys $flops_by_domain] {
  set votes {}
  dict for {key count} $reset_votes {
    if { [lindex $key 0] eq $domain } {
      dict set votes [lindex $key 1] $count
    }
  }
  dict set reset_of $domain [most_voted $votes]
  dict set clock_of $domain [[$block findBTerm $domain] getNet]
  puts "Spares: $domain reset [[dict get $reset_of $domain] getName],\
    [dict get $reset_votes [list $domain [dict get $reset_of $domain]]] of [llength [dict get $flops_by_domain $domain]] flops"
}

proc nearest_flop { x y only } {
  set best ""
  set best_distance Inf
  dict for {domain flops} $::flops_by_domain {
    if { $only ne "" && $domain ne $only } {
      continue
    }
    foreach inst $flops {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $domain $inst]
      }
    }
  }
  return $best
}

# CELLS AND NETS
proc new_net { name } {
  return [odb::dbNet_create $::block $name]
}

set spare_flops {}
set spare_gates {}
set protected_insts {}
set protected_nets {}
set module_count 0
set placed_area 0
foreach module $modules {
  lassign $module name layout box group
  lassign $box x0 y0
  set bottom_orient [lindex [row_piece $y0 $x0 [expr {$x0 + $site_width}]] 2]
  set insts {}
  foreach {role master row offset} $layout {
    set inst [odb::dbInst_create $block $master spare_${name}_$role]
    set y [expr {$y0 + $row * $row_height}]
    $inst setOrient [lindex [row_piece $y $x0 [expr {$x0 + $site_width}]] 2]
    $inst setLocation [expr {$x0 + $offset}] $y
    $inst setPlacementStatus FIRM
    dict set insts $role $inst
    incr placed_area [expr {[$master getWidth] * [$master getHeight]}]
  }

  lassign [nearest_flop [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}] \
    [expr {$group in $::env(SPARE_BUS_GROUPS) ? $::env(SCAN_BUS_CLOCK) : ""}]] domain neighbour

  # Ties: every input in turn, at most SPARE_TIE_FANOUT loads on each tie
  set tie_nets {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set net [new_net spare_${name}_low$index]
    [[dict get $insts tie$index] findITerm L_LO] connect $net
    lappend tie_nets $net
    lappend protected_nets $net
    lappend protected_insts [dict get $insts tie$index]
  }
  set tied 0
  set tie_inputs {}
  dict for {role master} $logic_roles {
    foreach iterm [[dict get $insts $role] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend tie_inputs $iterm
      }
    }
    lappend protected_insts [dict get $insts $role]
  }
  lappend tie_inputs [[dict get $insts gate] findITerm SCE] [[dict get $insts gate] findITerm GATE]
  foreach flop {flop0 flop1} {
    lappend tie_inputs [[dict get $insts $flop] findITerm D]
  }
  foreach iterm $tie_inputs {
    $iterm connect [lindex $tie_nets [expr {$tied / $tie_fanout}]]
    incr tied
  }

  # Clock gate and flops: gate enables tied, flops on the gated clock and on their
  # domain's reset; scan input and output come with the chains.
  set gate [dict get $insts gate]
  [$gate findITerm CLK] connect [dict get $clock_of $domain]
  set gated [new_net spare_${name}_clock]
  [$gate findITerm GCLK] connect $gated
  foreach flop {flop0 flop1} {
    set inst [dict get $insts $flop]
    [$inst findITerm CLK] connect $gated
    [$inst findITerm RESET_B] connect [dict get $reset_of $domain]
    lappend spare_flops [list $domain $inst $neighbour]
  }
  lappend spare_gates [list $domain $gate]
  incr module_count
  dict incr modules_by_domain $domain
}

# CLOCK GROUPS
# Most design registers sit behind gates of their own, so the ungated tree has no net near
# most modules, and the tree builder reached every spare gate with a branch of its own
# (0.7 mW of clock power at the tree stage). The gates therefore go in groups of up to
# SPARE_CLOCK_GROUP nearby modules of one clock. The head, nearest the group's middle,
# stays on the clock port's net, and the others take their clock from the head's gated
# clock, so that only the heads see the clock in function.
set group_size $::env(SPARE_CLOCK_GROUP)
set gates_by_domain {}
foreach entry $spare_gates {
  dict lappend gates_by_domain [lindex $entry 0] [lindex $entry 1]
}

proc gate_distance { gate x y } {
  lassign [$gate getLocation] gx gy
  return [expr {abs($gx - $x) + abs($gy - $y)}]
}

set heads 0
dict for {domain left} $gates_by_domain {
  while { [llength $left] > 0 } {
    # The group grows from the westmost gate left, southmost first.
    set seed [lindex [lsort -command {apply {{a b} {
      lassign [$a getLocation] ax ay
      lassign [$b getLocation] bx by
      expr {$ax != $bx ? $ax - $bx : $ay - $by}
    }}} $left] 0]
    lassign [$seed getLocation] sx sy
    set by_distance [lsort -integer -index 0 [lmap gate $left {list [gate_distance $gate $sx $sy] $gate}]]
    set group [lmap entry [lrange $by_distance 0 [expr {$group_size - 1}]] {lindex $entry 1}]
    set left [lmap gate $left {expr {$gate in $group ? [continue] : $gate}}]

    set cx 0
    set cy 0
    foreach gate $group {
      lassign [$gate getLocation] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set head [lindex [lsort -integer -index 0 [lmap gate $group {list [gate_distance $gate $cx $cy] $gate}]] 0 1]
    set head_clock [[$head findITerm GCLK] getNet]
    foreach gate $group {
      if { $gate ne $head } {
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect $head_clock
      }
    }
    incr heads
  }
}
puts "Spares: [llength $spare_gates] clock gates in $heads groups of at most $group_size"
foreach inst $protected_insts {
  $inst setDoNotTouch 1
}
foreach net $protected_nets {
  $net setDoNotTouch 1
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] ne "CORE_SPACER" } {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
puts [format "Spares: %d modules (%s), %d cells, %.0f um2, %.2f %% of the cell area" \
  $module_count [join [lmap {key value} $modules_by_domain {format "%s %d" $key $value}] ", "] \
  [expr {$module_count * [llength $module_cells] / 2}] [expr {$placed_area / double($dbu * $dbu)}] \
  [expr {100.0 * $placed_area / $cell_area}]]
dict for {prefix number} $counters {
  puts "Spares: $number modules $prefix"
}

# SCAN CHAINS
# Each spare flop joins its domain's chains beside the nearest flop of its domain. The clk
# chains are then cut again into runs of equal length, so they stay balanced, and each
# chain is stitched anew where its order changed. Chains keep their scan_in and scan_out
# buffers. A synchronizer stage left at a chain's end moves to the middle of its chain.
proc is_scan_flop { inst } {
  return [string match $::scan_family [[$inst getMaster] getName]]
}

# The scan input reached from a net through the buffers of ports.
proc next_scan_input { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found $inst
      } elseif { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [$inst findITerm X] ne "NULL"
                 && [[$inst findITerm X] getNet] ne "NULL" } {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc is_synchronizer { name } {
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set chain_count $::env(SCAN_CHAINS)
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set next [next_scan_input $head]
  while { [llength $next] == 1 } {
    lappend flops [lindex $next 0]
    set next [next_scan_input [[[lindex $next 0] findITerm Q] getNet]]
  }
  if { [llength $next] > 1 } {
    utl::error FLW 934 "Spares: chain $chain branches after [llength $flops] flops"
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail_net [$scan_out getNet]
  set tail $scan_out
  while { [set driver [net_driver $tail_net]] ne "NULL" && ![is_scan_flop [$driver getInst]] } {
    set tail [[$driver getInst] findITerm A]
    set tail_net [$tail getNet]
  }
  if { $driver eq "NULL" || [$driver getInst] ne [lindex $flops end] } {
    utl::error FLW 935 "Spares: scan_out\[$chain\] is not fed by the last flop of chain $chain"
  }
  # The net that feeds the first flop stays the chain's head.
  lappend chains [list [[[lindex $flops 0] findITerm SCD] getNet] $tail $flops]
}

proc insert_beside { order inst neighbour } {
  set index [lsearch -exact $order $neighbour]
  return [linsert $order [expr {$index + 1}] $inst]
}

set core_chains [expr {$chain_count - 1}]
set core_order {}
foreach chain [lrange $chains 0 [expr {$core_chains - 1}]] {
  lappend core_order {*}[lindex $chain 2]
}
set bus_order [lindex $chains end 2]
set length_before [llength $core_order]
foreach entry $spare_flops {
  lassign $entry domain inst neighbour
  if { $domain eq $::env(SCAN_CORE_CLOCK) } {
    set core_order [insert_beside $core_order $inst $neighbour]
  } else {
    set bus_order [insert_beside $bus_order $inst $neighbour]
  }
}

proc move_off_ends { flops } {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach end {0 end} {
      set inst [lindex $flops $end]
      if { [is_synchronizer [$inst getName]] } {
        set flops [lreplace $flops $end $end]
        set flops [linsert $flops [expr {[llength $flops] / 2}] $inst]
      }
    }
  }
  return $flops
}

set count [llength $core_order]
set new_chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend new_chains [move_off_ends [lrange $core_order $first $last]]
}
lappend new_chains [move_off_ends $bus_order]

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set restitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] head tail old_flops
  set flops [lindex $new_chains $chain]
  set previous $head
  foreach inst $flops {
    set scan_input [$inst findITerm SCD]
    if { [$scan_input getNet] ne $previous } {
      if { [$scan_input getNet] ne "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $previous
      incr restitched
    }
    set previous [output_net $inst]
  }
  if { [$tail getNet] ne $previous } {
    $tail disconnect
    $tail connect $previous
  }
}

# Scan nets of this stitch left without loads go.
foreach inst [concat $core_order $bus_order] {
  set net [[$inst findITerm Q] getNet]
  if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts [format "Spares: %d scan inputs stitched again, chains of %s flops (clk chains before: %d flops)" \
  $restitched [join [lmap chain $new_chains {llength $chain}] /] $length_before]

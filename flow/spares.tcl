set spare_flop SDFHx1_ASAP7_75t_R
set spare_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
                 XOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set spare_ties {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc core_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# A point that falls on a macro or its halo moves to the nearest free point of the core,
# searched on rings of growing radius around it.
proc on_macro {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [microns [$box xMin]] - $halo && $x < [microns [$box xMax]] + $halo &&
        $y > [microns [$box yMin]] - $halo && $y < [microns [$box yMax]] + $halo} { return 1 }
  }
  return 0
}

proc off_macros {x y halo} {
  set core [[ord::get_db_block] getCoreArea]
  for {set radius 0.0} {$radius < 100.0} {set radius [expr {$radius + 1.0}]} {
    set steps [expr {max(1, int(6 * $radius))}]
    for {set step 0} {$step < $steps} {incr step} {
      set angle [expr {6.283185 * $step / $steps}]
      set px [expr {$x + $radius * cos($angle)}]
      set py [expr {$y + $radius * sin($angle)}]
      if {$px < [microns [$core xMin]] + 1 || $px > [microns [$core xMax]] - 1} continue
      if {$py < [microns [$core yMin]] + 1 || $py > [microns [$core yMax]] - 1} continue
      if {![on_macro $px $py $halo]} { return [list $px $py] }
    }
  }
  error "no free place near $x $y"
}

proc place_spare {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Each group holds spare scan flops spliced into the chain of the nearest flop of its clock,
# a set of gates as many times as the area share needs, and one tie cell of each kind,
# whose low output holds every spare input. Spare flops take the free-running clock net.
proc insert_spares {points share clock_net chain_flops} {
  global spare_flop spare_gates spare_ties
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set flops_per_group 3

  set chain_flops [lmap flop $chain_flops {
    set driver [[$flop findITerm SI] getNet]
    if {$driver ne "NULL" && [lsearch -glob [lmap term [$driver getITerms] { [$term getInst] getName }] *first_stage*] >= 0} continue
    set flop
  }]

  set target [expr {$share * [core_cell_area] / [llength $points]}]
  set fixed [expr {$flops_per_group * [master_area $spare_flop]}]
  foreach tie $spare_ties { set fixed [expr {$fixed + [master_area $tie]}] }
  set gate_set 0.0
  foreach gate $spare_gates { set gate_set [expr {$gate_set + [master_area $gate]}] }
  set copies [expr {max(1, int(ceil(($target - $fixed) / $gate_set)))}]
  puts [format "spares: %d groups of %d flops and %d gate sets, %.2f um2 each" \
    [llength $points] $flops_per_group $copies [expr {$fixed + $copies * $gate_set}]]

  set group 0
  set added 0.0
  foreach point $points {
    lassign $point x y
    set prefix spare_$group
    set low [place_spare ${prefix}_tielo TIELOx1_ASAP7_75t_R $x $y]
    place_spare ${prefix}_tiehi TIEHIx1_ASAP7_75t_R $x $y
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$low findITerm L] connect $low_net

    set cells {}
    for {set copy 0} {$copy < $copies} {incr copy} {
      foreach gate $spare_gates {
        set kind [string tolower [lindex [split $gate _] 0]]
        set inst [place_spare ${prefix}_${kind}_$copy $gate $x $y]
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} { $term connect $low_net }
        }
      }
    }

    # Splice the flops into the chain just ahead of the nearest chain flop, but never
    # between the two stages of a synchronizer.
    set nearest [lindex [lsort -real -index 0 [lmap flop $chain_flops {
      lassign [location $flop] fx fy
      list [expr {hypot($fx - $x, $fy - $y)}] $flop
    }]] 0 1]
    set scan_input [$nearest findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    for {set index 0} {$index < $flops_per_group} {incr index} {
      set flop [place_spare ${prefix}_flop$index $spare_flop $x $y]
      [$flop findITerm D] connect $low_net
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $scan_en
      [$flop findITerm SI] connect $previous
      set previous [odb::dbNet_create $block ${prefix}_flop${index}_q]
      [$flop findITerm QN] connect $previous
    }
    $scan_input connect $previous
    incr group
  }

  # repairs leave the spares as they are
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}

# Every placed cell must lie within the reach of a group.
proc check_spare_reach {points reach} {
  set worst 0.0
  set where {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match spare_* [$inst getName]]} continue
    lassign [location $inst] x y
    set nearest [tcl::mathfunc::min {*}[lmap point $points {
      expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}
    }]]
    if {$nearest > $worst} {
      set worst $nearest
      set where [$inst getName]
    }
  }
  puts [format "spares: farthest cell %.1f um from a group (%s)" $worst $where]
  if {$worst > $reach} { error "a cell lies $worst um from the nearest spare group" }
}

# Reach as the project's spare check measures it: from a cell's centre to the centre of a
# group, the mean of its cells' centres. Blocks, fillers, taps and the spares themselves
# need no group.
proc centre_of_points {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc spare_group_centres {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} { dict lappend members $group [cell_centre $inst] }
  }
  dict map {group points} $members { centre_of_points $points }
}
# the centres of the cells that stand more than reach from every group
proc cells_beyond_reach {reach} {
  set centres [dict values [spare_group_centres]]
  set far {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]
        || [string match spare_* [$inst getName]]} continue
    lassign [cell_centre $inst] x y
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    if {$nearest > $reach} { lappend far [list $x $y [$inst getName] $nearest] }
  }
  return $far
}

# A group of gates and a tie-low cell, inputs on its tie-low net, beside the first far cell,
# and again beside the first that lies more than cover from it, until none is left. Returns
# the new cells.
proc add_spare_groups {far cover} {
  global spare_gates
  set block [ord::get_db_block]
  set next_group [expr {[tcl::mathfunc::max -1 {*}[dict keys [spare_group_centres]]] + 1}]
  set added {}
  while {[llength $far]} {
    lassign [lindex $far 0] x y
    lassign [off_macros $x $y 0.6] x y
    set prefix spare_$next_group
    set low [place_spare ${prefix}_tielo TIELOx1_ASAP7_75t_R $x $y]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$low findITerm L] connect $low_net
    $low setDoNotTouch 1
    lappend added $low
    foreach gate $spare_gates {
      set kind [string tolower [lindex [split $gate _] 0]]
      set inst [place_spare ${prefix}_${kind}_0 $gate $x $y]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $low_net }
      }
      $inst setDoNotTouch 1
      lappend added $inst
    }
    set far [lmap point $far { if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $cover} continue; set point }]
    incr next_group
  }
  return $added
}

# Places a new cell on a routed layout whose rows may be full near (x, y). Within 20 um of
# x, then 40 and 60, in the nearest row within 3 um of y that has room there between cells
# that may not move (fixed cells such as taps, cells under dont_touch other than spares,
# cells across the window's edge), the cells on either side of x are pushed apart, by whole
# sites and no further than needed, and the cell goes into the gap. Cells not yet placed
# are passed over. Returns the cells moved.
proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set cx [dbu $x]
  set cy [dbu $y]
  set reach_y [dbu 3.5]
  set nearby {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED} || [[$other getMaster] isFiller]} continue
    set obox [$other getBBox]
    if {[$obox xMax] <= $cx - [dbu 60.0] || [$obox xMin] >= $cx + [dbu 60.0]} continue
    if {[$obox yMax] <= $cy - $reach_y || [$obox yMin] >= $cy + $reach_y} continue
    lappend nearby [list $other [$obox xMin] [$obox xMax] [$obox yMin] [$obox yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($row_y - $cy) > [dbu 3.0] || $cx < [$box xMin] || $cx > [$box xMax]} continue
    lappend rows [list [expr {abs($row_y - $cy)}] $row]
  }
  set rows [lsort -real -index 0 $rows]
  foreach half [list [dbu 20.0] [dbu 40.0] [dbu 60.0]] {
    foreach item $rows {
      set row [lindex $item 1]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set lo [expr {max([$box xMin], $cx - $half)}]
      set hi [expr {min([$box xMax], $cx + $half)}]
      set cells {}
      foreach entry $nearby {
        lassign $entry other x0 x1 y0 y1
        if {$y0 >= [$box yMax] || $y1 <= [$box yMin] || $x1 <= $lo || $x0 >= $hi} continue
        set fixed [expr {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] isBlock]
          || ([$other isDoNotTouch] && ![string match spare_* [$other getName]]) || $x0 < $lo || $x1 > $hi}]
        lappend cells [list $x0 $x1 $other $fixed]
      }
      # the movable cells between the walls nearest x on either side
      set wall_lo $lo
      set wall_hi $hi
      set left {}
      set right {}
      foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 other fixed
        set left_of [expr {$x0 + $x1 < 2 * $cx}]
        if {$fixed && $left_of} {
          set wall_lo [expr {max($wall_lo, $x1)}]
          set left {}
        } elseif {$fixed} {
          set wall_hi [expr {min($wall_hi, $x0)}]
          break
        } elseif {$left_of} {
          lappend left $cell
        } else {
          lappend right $cell
        }
      }
      set origin [$box xMin]
      set wall_lo [expr {$origin + int(ceil(double($wall_lo - $origin) / $site)) * $site}]
      set wall_hi [expr {$origin + int(floor(double($wall_hi - $origin) / $site)) * $site}]
      set used 0
      foreach cell [concat $left $right] { incr used [expr {[lindex $cell 1] - [lindex $cell 0]}] }
      if {$wall_hi - $wall_lo - $used < $width} continue
      # the gap opens after the left cells, which give the room between them first
      set gap_x [expr {[llength $left] ? [lindex $left end 1] : $wall_lo}]
      set next_x [expr {[llength $right] ? [lindex $right 0 0] : $wall_hi}]
      set need [expr {$width - ($next_x - $gap_x)}]
      set moved {}
      if {$need > 0} {
        set room_left [expr {$gap_x - $wall_lo}]
        foreach cell $left { set room_left [expr {$room_left - ([lindex $cell 1] - [lindex $cell 0])}] }
        set push_left [expr {min($need, $room_left)}]
        set limit [expr {$gap_x - $push_left}]
        foreach cell [lreverse $left] {
          lassign $cell x0 x1 other
          if {$x1 <= $limit} break
          set shift [expr {$x1 - $limit}]
          lassign [$other getLocation] ox oy
          $other setLocation [expr {$ox - $shift}] $oy
          lappend moved $other
          set limit [expr {$x0 - $shift}]
        }
        set gap_x [expr {$gap_x - $push_left}]
        set limit [expr {$gap_x + $width}]
        foreach cell $right {
          lassign $cell x0 x1 other
          if {$x0 >= $limit} break
          set shift [expr {$limit - $x0}]
          lassign [$other getLocation] ox oy
          $other setLocation [expr {$ox + $shift}] $oy
          lappend moved $other
          set limit [expr {$x1 + $shift}]
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $gap_x [$box yMin]
      $inst setPlacementStatus PLACED
      return $moved
    }
  }
  error "no room within 60 um of $x $y for [$inst getName]"
}

# The last step of a stage that adds or moves cells after the spare groups: a cell more
# than reach from every group gets a group beside it, legalized with the cells around it
# and its tie nets and theirs routed again. The project's check allows 25 um; reach leaves room for
# the new group's own legalization. Fails if a cell is still beyond reach after three rounds.
proc settle_spare_reach {reach route_args fillers} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    set far [cells_beyond_reach $reach]
    if {![llength $far]} {
      puts "spare reach: every cell within $reach um of a group's centre"
      return
    }
    set worst [lindex [lsort -real -decreasing -index 3 $far] 0]
    puts [format "spare reach: %d cells beyond %.1f um, farthest %s at %.1f um" [llength $far] $reach \
      [lindex $worst 2] [lindex $worst 3]]
    remove_fillers
    global_route -start_incremental
    set added [add_spare_groups $far 16.0]
    foreach inst $added { $inst setPlacementStatus UNPLACED }
    set moved {}
    foreach inst $added {
      lassign [cell_centre $inst] x y
      foreach other [place_in_row $inst $x $y] { if {$other ni $moved} { lappend moved $other } }
    }
    global_connect
    puts "spare reach: [llength $added] cells in new groups, [llength $moved] cells moved aside for them"
    global_route -end_incremental
    detailed_route {*}$route_args
    filler_placement $fillers
    global_connect
    check_placement -verbose
  }
  set far [cells_beyond_reach $reach]
  if {[llength $far]} { error "[llength $far] cells still lie beyond $reach um of a spare group" }
  puts "spare reach: every cell within $reach um of a group's centre"
}

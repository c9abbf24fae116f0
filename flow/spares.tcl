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

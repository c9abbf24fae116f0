source flow/setup.tcl
source flow/scan.tcl
set mode $::env(REPORT_MODE)
load_stage $mode
estimate_parasitics -placement

set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set units [split $::env(REPORT_UNITS)]
proc unit_of {name} {
  foreach unit $::units {
    if {[string first $unit $name] == 0 && [string index $name [string length $unit]] in {. / \[ \\}} { return $unit }
  }
  return other
}

# timing of the mode
report_worst_slack -max -digits 1 > $out/$mode.wns.rpt
report_tns -digits 1 >> $out/$mode.wns.rpt
report_worst_slack -min -digits 1 >> $out/$mode.wns.rpt
report_tns -min -digits 1 >> $out/$mode.wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$mode.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/$mode.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$mode.electrical.rpt
check_setup -verbose > $out/$mode.check_setup.rpt

# worst path into each unit, by the register or macro pin that ends it
set ends {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  dict lappend ends [unit_of [get_full_name $pin]] $pin
}
set summary [open $out/$mode.units.rpt w]
dict for {unit pins} $ends {
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} continue
  set slack [expr {[sta::time_sta_ui [$path slack]]}]
  puts $summary [format "%-22s %8.1f ps  %s -> %s" $unit $slack \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  report_checks -to $pins -path_delay max -fields {slew cap fanout} -digits 1 > $out/$mode.path.$unit.rpt
}
close $summary

if {$mode ne "func"} { exit }

# cells and area by unit
set counts {}
set areas {}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_area 0.0
set vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    set unit macros
  } elseif {[string match TAPCELL* $name]} {
    set unit taps
  } elseif {[string match spare_* [$inst getName]]} {
    set unit spares
  } else {
    set unit [unit_of [$inst getName]]
    dict incr vt [lindex [split $name _] end]
  }
  dict incr counts $unit
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}
set report [open $out/cells.rpt w]
puts $report [format "%-22s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-22s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
set logic 0
dict for {kind count} $vt { incr logic $count }
dict for {kind count} $vt {
  puts $report [format "threshold %-12s %8d %5.1f%%" $kind $count [expr {100.0 * $count / $logic}]]
}
puts $report [format "core %.2f x %.2f um, %.0f um2, utilization %.1f%%" \
  [microns [$core dx]] [microns [$core dy]] $core_area [expr {100.0 * $placed_area / $core_area}]]
set spare_area [dict get $areas spares]
set cell_area [expr {$placed_area - [dict get $areas macros] - [dict get $areas taps]}]
puts $report [format "spares %.1f um2, %.2f%% of the cell area" $spare_area [expr {100.0 * $spare_area / $cell_area}]]

# synchronizer stages, first to second
set pairs 0
set farthest 0.0
foreach first [$block getInsts] {
  if {![string match *first_stage* [$first getName]]} continue
  lassign [location $first] x y
  lassign [location [lindex [synchronizer_path $first] end]] sx sy
  set farthest [expr {max($farthest, hypot($sx - $x, $sy - $y))}]
  incr pairs
}
puts $report [format "synchronizers %d, stages at most %.1f um apart" $pairs $farthest]
close $report

# scan chains, traced from each scan-in port through buffers to the next scan input
proc chain_step {net depth} {
  if {$net eq "NULL" || $depth > 8} { return {} }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} { return [list flop [$term getInst]] }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { return [list port $port] }
  }
  foreach term [$net getITerms] {
    set pin [[$term getMTerm] getName]
    if {[[[$term getInst] getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
      return [list block [$term getInst] [[$term getInst] findITerm scan_out\[$bit\]]]
    }
  }
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    foreach output [[$term getInst] getITerms] {
      if {[$output isOutputSignal]} {
        set found [chain_step [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return {}
}

set chains [open $out/chains.rpt w]
foreach port [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
  if {![string match scan_in* $port]} continue
  set length 0
  set spares 0
  set blocks {}
  set step [chain_step [[$block findBTerm $port] getNet] 0]
  while {[lindex $step 0] in {flop block}} {
    if {[lindex $step 0] eq "block"} {
      lappend blocks [[lindex $step 1] getName]
      set step [chain_step [[lindex $step 2] getNet] 0]
      continue
    }
    set flop [lindex $step 1]
    incr length
    if {[string match spare_* [$flop getName]]} { incr spares }
    set step [chain_step [[$flop findITerm QN] getNet] 0]
  }
  set end [expr {[lindex $step 0] eq "port" ? [[lindex $step 1] getName] : "nothing"}]
  puts $chains [format "%-12s %6d flops (%d spare) %s to %s" $port $length $spares \
    [expr {[llength $blocks] ? "through [join $blocks {, }]" : ""}] $end]
}
close $chains

# Metal-only ECO on spare cells: no instance is added, removed, resized or moved. The spare
# groups of the spares stage hold gates whose inputs sit on the group's tie-low net and
# scan flops on the free-running clock whose data input sits there too.
set eco_touched {}
set eco_taken {}
set eco_spares {}
set eco_registers {}

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL" && [$net getName] ni $eco_touched} { lappend eco_touched [$net getName] }
}

# A register by its RTL name, whatever suffix synthesis gave it and however the layout
# escapes its brackets.
proc eco_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] registers named $name" }
  lindex $found 0
}

proc eco_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "[$net getName] has no cell driver"
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc eco_tie_net {net} {
  expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}
}

# A spare is free while every data input sits on its tie net and a gate's output drives
# nothing. A flop's clock and scan pins stay as they are.
proc eco_spare_free {inst} {
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {$pin in {CLK SE SI VDD VSS}} continue
    set net [$term getNet]
    if {[$term isInputSignal] && ![eco_tie_net $net]} { return 0 }
    if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1 &&
        ![string match SDFH* [[$inst getMaster] getName]]} { return 0 }
  }
  return 1
}

proc eco_take {master x y} {
  global eco_taken eco_spares
  if {![llength $eco_spares]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} { lappend eco_spares $inst }
    }
  }
  set best NULL
  set best_distance 1e9
  foreach inst $eco_spares {
    if {[[$inst getMaster] getName] ne $master || [$inst getName] in $eco_taken} continue
    lassign [location $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance && [eco_spare_free $inst]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no free $master near $x $y" }
  lappend eco_taken [$best getName]
  puts [format "spare %-26s %-22s %6.1f um from (%.1f, %.1f)" [$best getName] $master $best_distance $x $y]
  return $best
}

# Move one pin to another net.
proc eco_move {term net} {
  set inst [$term getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  eco_touch [$term getNet]
  $term disconnect
  $term connect $net
  eco_touch $net
  $inst setDoNotTouch $keep
}

# The nearest free spare gate of its kind to a point, its inputs on the given nets and its
# output on a new net, which is returned.
proc eco_gate {kind x y name inputs} {
  set inst [eco_take ${kind}_ASAP7_75t_R $x $y]
  set given [dict keys $inputs]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ni $given} {
      error "$name: input [[$term getMTerm] getName] of $kind left on the tie net"
    }
  }
  dict for {pin net} $inputs { eco_move [$inst findITerm $pin] $net }
  set out [odb::dbNet_create [ord::get_db_block] revb_$name]
  if {$out eq "NULL"} { error "net revb_$name exists" }
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $out
  $inst setDoNotTouch 1
  eco_touch $out
  return $out
}

# A spare flop that now holds a register of the RTL, by the register's name, so that the
# equivalence check can pair the two.
proc eco_holds {inst register} {
  lappend ::eco_registers [list [$inst getName] $register]
}

proc eco_write_registers {file} {
  set out [open $file w]
  puts $out "# spare flop, and the register of the RTL that it holds"
  foreach pair $::eco_registers { puts $out [join $pair " "] }
  close $out
}

# The nearest free spare flop to a point takes the given data. It keeps its clock leaf,
# scan enable, place in the chain and QN net.
proc eco_flop {x y data register} {
  set inst [eco_take SDFHx1_ASAP7_75t_R $x $y]
  eco_move [$inst findITerm D] $data
  eco_holds $inst $register
  return $inst
}

# Buffers in series on a long wire: one beside the driver, whose own output is weak, and
# more at even steps of at most the given spacing. Returns the net at the far end.
proc eco_repeat {net from to spacing name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {int(ceil(hypot($x1 - $x0, $y1 - $y0) / $spacing))}]
  for {set index 0} {$index < $steps} {incr index} {
    set fraction [expr {double($index) / $steps}]
    set net [eco_gate BUFx2 [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] \
      ${name}_$index [list A $net]]
  }
  return $net
}

proc pin_location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [$term getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  list [microns $x] [microns $y]
}

# Every net whose pins changed loses its wires, so that the incremental global route and
# the detailed router route it again. The list goes to a report.
proc eco_unroute {file} {
  global eco_touched
  set block [ord::get_db_block]
  set out [open $file w]
  foreach name [lsort $eco_touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $out [format "%-40s %3d pins" $name [llength [$net getITerms]]]
  }
  close $out
  puts "nets to route again: [llength $eco_touched]"
}

proc eco_save {step} {
  write_db $::env(STAGE_OUT)/$::env(LEVEL).$step.odb
}

# Setup at the slow corner and hold at the fast one, through every pin that the ECO gave a
# new driver.
proc eco_slack {pin delay scene} {
  set path [lindex [find_timing_paths -through $pin -path_delay $delay -scenes $scene] 0]
  if {$path eq ""} { return "-" }
  format %.1f [sta::time_sta_ui [$path slack]]
}

proc eco_report {file ends} {
  set out [open $file w]
  puts $out [format "%-64s %10s %10s" through setup_ps hold_ps]
  foreach pin $ends {
    puts $out [format "%-64s %10s %10s" [get_full_name $pin] [eco_slack $pin max func_slow] [eco_slack $pin min func_fast]]
  }
  close $out
  set count [llength $ends]
  report_checks -through $ends -path_delay max -scenes func_slow -group_path_count $count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [file rootname $file].setup.rpt
  report_checks -through $ends -path_delay min -scenes func_fast -group_path_count $count -endpoint_path_count 1 \
    -digits 1 > [file rootname $file].hold.rpt
}

# Clock arrival at a pin, midway between early and late, at one corner; empty where the
# clock's rising edge does not reach it.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

proc is_register {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} { return 0 }
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

# Latency, skew, the spread of the port registers about the mean arrival, and the skew
# between each SRAM or register file clock pin and the registers that write or read it.
proc report_clock_figures {file {corners {slow fast}}} {
  set out [open $file w]
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers [lmap pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      if {![is_register [$pin instance]]} continue
      set pin
    }]
    set port_cells {}
    foreach port [all_inputs] {
      if {[get_name $port] in [concat scan_en [lmap item [all_clocks] { get_name $item }]]} continue
      foreach cell [get_fanout -from $port -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
    }
    foreach port [all_outputs] {
      foreach cell [get_fanin -to $port -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
    }
    foreach corner $corners {
      set times {}
      set port_times {}
      foreach pin $registers {
        set time [clock_arrival $pin $corner]
        if {$time eq ""} continue
        lappend times $time
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} { lappend port_times [list $time [get_full_name $pin]] }
      }
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $out [format "%-10s %-5s registers %6d  latency %6.1f to %6.1f ps, mean %6.1f, spread %5.1f ps" \
        $name $corner [llength $times] $low $high $mean [expr {$high - $low}]]
      set worst {0.0 none}
      foreach item $port_times {
        set off [expr {abs([lindex $item 0] - $mean)}]
        if {$off > [lindex $worst 0]} { set worst [list $off [lindex $item 1]] }
      }
      puts $out [format "%-10s %-5s port registers %5d  farthest from the mean %5.1f ps (%s)" \
        $name $corner [llength $port_times] {*}$worst]
    }
  }
  foreach corner $corners {
    with_output_to_variable text { report_clock_latency -include_internal_latency -scenes $corner -digits 1 }
    puts $out "$corner, with the latency inside hardened blocks\n$text"
  }
  with_output_to_variable skew { report_clock_skew -digits 1 }
  puts $out $skew

  # hardened blocks: their clock pins, which their views' own tree delay follows
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set pin [sta::db_to_sta_pin $term]
      foreach corner $corners {
        puts $out [format "block %-10s %-12s %-5s clock pin %6.1f ps" [$inst getName] [[$term getMTerm] getName] \
          $corner [clock_arrival $pin $corner]]
      }
    }
  }

  # SRAMs and register files against the registers on their pins
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set clock_pins {}
    set inputs {}
    set outputs {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [sta::db_to_sta_pin $term]
      if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
      } elseif {[$term isInputSignal]} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    if {![llength $clock_pins]} continue
    set cells {}
    if {[llength $inputs]} {
      foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] { if {[is_register $cell]} { dict set cells [get_full_name $cell] $cell } }
    }
    if {[llength $outputs]} {
      foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] { if {[is_register $cell]} { dict set cells [get_full_name $cell] $cell } }
    }
    foreach corner $corners {
      set worst 0.0
      set macro_time [tcl::mathfunc::max {*}[lmap pin $clock_pins { clock_arrival $pin $corner }]]
      dict for {name cell} $cells {
        set time [clock_arrival [get_pins -of_objects $cell -filter "name == CLK"] $corner]
        if {$time eq ""} continue
        set worst [expr {max($worst, abs($macro_time - $time))}]
      }
      puts $out [format "macro %-58s %-5s clock %6.1f ps, %4d registers, worst skew to them %5.1f ps" \
        [$inst getName] $corner $macro_time [dict size $cells] $worst]
    }
  }
  close $out
}

# worst setup and hold slack and setup TNS of every mode at every corner
proc report_scene_figures {file} {
  set out [open $file w]
  puts $out [format "%-12s %10s %10s %10s" scene setup_ps tns_ps hold_ps]
  foreach scene [get_scenes] {
    puts $out [format "%-12s %10.1f %10.1f %10.1f" [get_name $scene] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $out
}

# cell counts and areas as sign-off counts them: utilization is cells, taps and macros
# over the core, without fillers
proc report_layout_figures {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set kinds {}
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match FILLER* $name]} {
      set kind fillers
    } elseif {[string match TAPCELL* $name]} {
      set kind taps
    } elseif {[string match hold* [$inst getName]]} {
      set kind hold_buffers
    } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set kind clock_buffers
    } else {
      set kind logic
    }
    dict incr kinds $kind
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
    if {$kind in {logic hold_buffers clock_buffers}} { dict incr kinds [lindex [split $name _] end] }
  }
  set out [open $file w]
  puts $out [format "%-14s %8s %10s" kind cells area_um2]
  foreach kind {logic hold_buffers clock_buffers taps macros fillers} {
    if {![dict exists $kinds $kind]} continue
    puts $out [format "%-14s %8d %10.1f" $kind [dict get $kinds $kind] [dict get $areas $kind]]
  }
  set cells 0
  foreach kind {logic hold_buffers clock_buffers} { if {[dict exists $kinds $kind]} { incr cells [dict get $kinds $kind] } }
  foreach vt {R L SL} {
    if {[dict exists $kinds $vt]} { puts $out [format "threshold %-4s %8d %5.1f%%" $vt [dict get $kinds $vt] [expr {100.0 * [dict get $kinds $vt] / $cells}]] }
  }
  set used 0.0
  foreach kind {logic hold_buffers clock_buffers taps macros} { if {[dict exists $areas $kind]} { set used [expr {$used + [dict get $areas $kind]}] } }
  puts $out [format "core %.2f x %.2f um, %.0f um2, utilization %.1f%%" \
    [microns [$core dx]] [microns [$core dy]] $core_area [expr {100.0 * $used / $core_area}]]
  close $out
}

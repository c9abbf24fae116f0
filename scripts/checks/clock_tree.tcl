set skew_limit 50.0
set failed 0
set level $::env(CHECK_LEVEL)
set results [open $::env(CHECK_REPORT) w]

proc say {text} {
  puts $text
  puts $::results $text
  flush $::results
}

proc report_line {target figure passed} {
  if {!$passed} { set ::failed 1 }
  say "$::level $target: $figure [expr {$passed ? "PASS" : "FAIL"}]"
}

proc stop {message} {
  say "$::level clock tree: cannot check ($message) FAIL"
  close $::results
  exit 1
}

# late arrival of the rising edge, empty where no clock reaches the pin
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e9} { return "" }
  return $time
}

proc summary {times} {
  if {![llength $times]} { return "none" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%d, %.1f / %.1f / %.1f ps" [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# clock slew limits
set limited {}
foreach sdc [lsort [glob -nocomplain -directory $::env(CHECK_CONSTRAINTS) *.sdc]] {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*set_max_transition\M.*-clock_path} $text]} { lappend limited [file tail $sdc] }
}
if {[llength $limited]} {
  report_line "clock slew" "[join $limited {, }] limit the clock-path slew, which is not measured yet" 0
} else {
  say "$level clock slew: no SDC in $::env(CHECK_CONSTRAINTS) sets set_max_transition -clock_path, so there is no clock slew limit to measure"
}

# design
if {![file exists $::env(CHECK_DEF)]} { stop "no clock-tree database $::env(CHECK_DEF)" }
if {[catch {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  read_def $::env(CHECK_DEF)
  read_sdc $::env(CHECK_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's clock wire resistance belongs to no layer. The tree is routed on M4 to M6,
  # so clock wires are estimated on M5.
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} message]} {
  stop $message
}
if {[[ord::get_db_block] getName] ne $level} { stop "the DEF holds [[ord::get_db_block] getName], not $level" }

if {[catch {
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
  }
  set macro_cells {}
  foreach master [dict keys $macro_masters] { lappend macro_cells {*}[get_cells -filter "ref_name == $master" *] }

  # insertion delay at the registers and macros
  set registers {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set register_times {}
    set unreached 0
    foreach pin [all_registers -clock $name -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      set time [arrival $pin]
      if {$time eq ""} {
        incr unreached
        continue
      }
      lappend register_times $time
      dict set registers [get_full_name [$pin instance]] $time
    }
    set macro_times {}
    foreach cell $macro_cells {
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        if {$name ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
        set time [arrival $pin]
        if {$time eq ""} {
          incr unreached
        } else {
          lappend macro_times $time
        }
      }
    }
    report_line "insertion delay $name" "registers [summary $register_times], macro clock pins [summary $macro_times] (count, min / mean / max), $unreached clock pins unreached" \
      [expr {[llength $register_times] > 0 && $unreached == 0}]
  }

  # flop to SRAM skew in the partition
  if {$level eq "xsm_part"} {
    set worst 0.0
    set worst_pair none
    set macros 0
    set pairs 0
    set unreached 0
    foreach cell $macro_cells {
      set name [get_full_name $cell]
      set related {}
      foreach arcs [[$cell liberty_cell] timing_arc_sets] {
        if {[$arcs role] in {setup hold "Reg Clk to Q"}} { dict set related [[$arcs to] name] [[$arcs from] name] }
      }
      set sides {}
      foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if {[dict exists $related $port]} { dict lappend sides [dict get $related $port] $pin }
      }
      if {![dict size $sides]} { stop "$name has no pins timed against a clock" }

      # registers that write the macro or read it, against the clock pin that times each side
      dict for {clock_port pins} $sides {
        set macro_time [arrival [get_pins -of_objects $cell -filter "lib_pin_name == $clock_port"]]
        if {$macro_time eq ""} {
          incr unreached
          continue
        }
        incr macros
        set inputs [lmap pin $pins { if {[get_property $pin direction] ne "input"} continue; set pin }]
        set outputs [lmap pin $pins { if {[get_property $pin direction] ne "output"} continue; set pin }]
        set neighbours {}
        if {[llength $inputs]} {
          foreach other [get_fanin -to $inputs -startpoints_only -only_cells] { lappend neighbours [get_full_name $other] }
        }
        if {[llength $outputs]} {
          foreach other [get_fanout -from $outputs -endpoints_only -only_cells] { lappend neighbours [get_full_name $other] }
        }
        foreach neighbour [lsort -unique $neighbours] {
          if {![dict exists $registers $neighbour]} continue
          incr pairs
          set skew [expr {abs($macro_time - [dict get $registers $neighbour])}]
          if {$skew > $worst} {
            set worst $skew
            set worst_pair "$name/$clock_port and $neighbour"
          }
        }
      }
    }
    report_line "flop-to-SRAM skew" [format "worst %.1f ps over %d macro clock pins and %d registers on their pins, %d macro clock pins unreached (at most %.0f ps)" \
      $worst $macros $pairs $unreached $skew_limit] [expr {$macros > 0 && $pairs > 0 && $unreached == 0 && $worst <= $skew_limit}]
    say "  worst pair $worst_pair"
  }
} message]} {
  stop $message
}

close $results
exit $failed

# the place-and-route tool's own steps, by the project's names
source tools/hooks.tcl

# Liberty mark of each timing corner; the SRAM views are typical only and serve every corner
set corner_marks {slow SS fast FF typical TT}

proc corner_libraries {corner} {
  set mark [dict get $::corner_marks $corner]
  concat $::env(FLOW_LIBS_$mark) $::env(FLOW_MACRO_LIBS) [glob -nocomplain $::env(FLOW_PART_VIEWS)/*_$mark.lib]
}

proc read_libraries {{corners {}}} {
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
  foreach view [glob -nocomplain $::env(FLOW_PART_VIEWS)/*.lef] { read_lef $view }
  if {$corners eq ""} {
    foreach lib $::env(FLOW_CELL_LIBS) { read_liberty $lib }
    foreach lib $::env(FLOW_MACRO_LIBS) { read_liberty $lib }
    foreach view [glob -nocomplain $::env(FLOW_PART_VIEWS)/*_SS.lib] { read_liberty $view }
    return
  }
  set done {}
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      if {$lib in $done} continue
      read_liberty $lib
      lappend done $lib
    }
  }
}

# Up to placement the stages time one mode at the slow corner, with scan_en left free, so
# that its net gets a buffer tree and the shift paths get hold repair. Behind the clock tree
# they time each mode at each corner as a scene of its own (func_slow, shift_fast, ...), so
# a hold buffer for the shift mode never costs func setup. Such stages set clock_tree_built
# first, so that the port budgets follow the tree.
proc load_stage {{modes flow} {corners {}}} {
  set_thread_count $::env(THREADS)
  read_libraries $corners
  read_db $::env(STAGE_IN)
  if {$corners eq ""} {
    read_mode $modes
  } else {
    foreach mode $modes { read_mode $mode $mode }
    foreach mode $modes {
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
  # The platform estimates clock wires at 51 ohm/um, and the tree is routed on M4 to M6,
  # whose M5 has 19.
  set_wire_rc -clock -layer M5
}

proc read_mode {mode {name {}}} {
  set file [expr {$mode eq "shift" ? $::env(FLOW_SDC_SHIFT) : $::env(FLOW_SDC_FUNC)}]
  if {$name eq ""} {
    uplevel #0 [list read_sdc $file]
  } else {
    uplevel #0 [list read_sdc -mode $name $file]
  }
  if {$mode eq "flow"} { unset_case_analysis [get_ports scan_en] }
}

proc save_stage {{def 0}} {
  set name $::env(STAGE_OUT)/$::env(LEVEL)
  write_db $name.odb
  if {$def} { write_def $name.def }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

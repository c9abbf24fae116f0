proc read_libraries {} {
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
  foreach view [glob -nocomplain $::env(FLOW_PART_VIEWS)/*.lef] { read_lef $view }
  foreach lib $::env(FLOW_CELL_LIBS) { read_liberty $lib }
  foreach lib $::env(FLOW_MACRO_LIBS) { read_liberty $lib }
  foreach view [glob -nocomplain $::env(FLOW_PART_VIEWS)/*.lib] { read_liberty $view }
}

# Layout stages leave scan_en free, so its net gets a buffer tree and the shift paths get
# hold repair; reports hold it by case analysis as the modes do.
proc load_stage {{mode flow}} {
  set_thread_count $::env(THREADS)
  read_libraries
  read_db $::env(STAGE_IN)
  if {$mode eq "shift"} {
    read_sdc $::env(FLOW_SDC_SHIFT)
  } else {
    read_sdc $::env(FLOW_SDC_FUNC)
  }
  if {$mode eq "flow"} { unset_case_analysis [get_ports scan_en] }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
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

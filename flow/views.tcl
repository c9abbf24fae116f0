source flow/setup.tcl

# One corner a session: with several loaded, every view would take the slow corner's
# clock-to-output. The SDC leaves out the ports' driving cell, which would count the slow
# library's buffer into every arc of the model.
set corner $::env(REPORT_MODE)
set mark [dict get $corner_marks $corner]
set skip_driving_cell 1
set clock_tree_built 1
set_thread_count $::env(THREADS)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $::env(STAGE_IN)
read_mode func
read_spef [file rootname $::env(STAGE_IN)].spef

write_timing_model -library_name $::env(LEVEL)_$mark $::env(STAGE_OUT)/$::env(LEVEL)_$mark.lib

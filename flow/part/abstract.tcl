source flow/setup.tcl

# The views leave out the driving cell of the ports, which would count the slow library's
# buffer into every arc of the model.
set skip_driving_cell 1
load_stage func
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)/$::env(LEVEL).lef
write_timing_model -library_name $::env(LEVEL)_SS $::env(STAGE_OUT)/$::env(LEVEL)_SS.lib

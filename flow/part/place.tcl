source flow/setup.tcl
source flow/ports.tcl
load_stage

# SLVT waits for timing repair after placement
set_dont_use {*_ASAP7_75t_SL}
buffer_logic_inputs

global_placement -timing_driven -density 0.6
estimate_parasitics -placement
repair_design

# legal places before stitching and spares, which go by them
detailed_placement

report_design_area
save_stage 1

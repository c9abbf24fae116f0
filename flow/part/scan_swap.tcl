source flow/setup.tcl
source flow/scan.tcl
load_stage

swap_to_scan_flops

save_stage

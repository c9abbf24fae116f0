source flow/setup.tcl

# One corner a session, as for the timing views. The platform's rules file holds a single
# model, so every corner extracts with model 0 and the three SPEF files carry the same RC.
set corner $::env(REPORT_MODE)
set extraction_models {slow 0 typical 0 fast 0}
set_thread_count $::env(THREADS)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_db $::env(STAGE_IN)

use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index [dict get $extraction_models $corner] $corner
extract_parasitics
write_spef $::env(STAGE_OUT)/$::env(LEVEL).spef

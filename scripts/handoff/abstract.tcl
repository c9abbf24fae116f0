source flow/setup.tcl

# The top carries the M8 and M9 supply mesh and its bump feeds, so its view closes every
# layer that it uses over the whole die.
set_thread_count $::env(THREADS)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_db $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)/$::env(LEVEL).lef

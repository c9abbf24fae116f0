source flow/setup.tcl
source flow/figures.tcl
set clock_tree_built 1
load_stage {func shift} {slow fast}

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $::env(STAGE_OUT)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, whose changes are routed again at the end
global_route -start_incremental
repair_design
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 5
if {[sta::worst_slack -max] < 0} {
  unset_dont_use {*_ASAP7_75t_SL}
  repair_timing -setup -setup_margin 0 -few_cells
  set_dont_use {*_ASAP7_75t_SL}
}
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_figures $::env(STAGE_OUT)/clock.rpt {func_slow func_fast}
report_design_area
save_stage 1

source flow/setup.tcl
set clock_tree_built 1
load_stage {func shift} {slow fast}
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $::env(STAGE_OUT)/drc.rpt

# timing and hold on extracted wires, each round routed again
repair_timing_on_routes 2 5 [list -bottom_routing_layer M2 -top_routing_layer M5]

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(STAGE_OUT)/drc.rpt
check_routed_wires

report_design_area
save_stage 1

source flow/setup.tcl
source flow/figures.tcl
load_stage {func shift} {slow fast}
estimate_parasitics -placement

# Trees of strong buffers on M5 for both clocks. The partitions' core_clk pins count with
# the insertion delay of their views, so the top's registers are balanced against the
# partitions' own registers, and the tap FIFOs' write side gets a sample_clk tree of its own.
# Clock gates are copied down to their leaves, since a gate ahead of a subtree sees its
# edge about 110 ps early and its enable has to be ready by then.
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 20 -clone_clock_gates
report_cts -out_file $::env(STAGE_OUT)/cts.rpt

# port budgets now count from the mean arrival at the registers
set clock_tree_built 1
read_mode func func
read_mode shift shift
estimate_parasitics -placement
report_clock_figures $::env(STAGE_OUT)/clock.before_repair.rpt {func_slow func_fast}

# Hold waits for the global routes: the top's tree spans the die, and hold buffers sized
# on placed estimates here were up to 60 ps too many at the egress ports once routed.
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 5
if {[sta::worst_slack -max] < 0} {
  unset_dont_use {*_ASAP7_75t_SL}
  repair_timing -setup -setup_margin 0 -few_cells
  set_dont_use {*_ASAP7_75t_SL}
}
detailed_placement
check_placement -verbose

report_clock_figures $::env(STAGE_OUT)/clock.rpt {func_slow func_fast}
report_design_area
save_stage 1

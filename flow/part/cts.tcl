source flow/setup.tcl
source flow/figures.tcl
load_stage {func shift} {slow fast}
estimate_parasitics -placement

# The tree builder builds the tree from the clock pin to the flops and, through their
# clock gates, the SRAM and register file clock pins, so the macros sit on the register
# tree. Its cells are SLVT strong buffers, and each leaf drives up to 64 clock pins within
# 60 um, which keeps the tree to six levels; the skew limit holds it under the 20 ps that
# the tightest units keep. A tree of matched stages to cluster roots at the centres of
# equal register counts came out later and with more spread (runs/clock_structure.rst).
set_routing_layers -signal M2-M5 -clock M4-M5
unset_dont_use {*_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_size 64 -sink_clustering_max_diameter 60 -max_skew 20
set_dont_use {*_ASAP7_75t_SL}
report_cts -out_file $::env(STAGE_OUT)/cts.rpt

# port budgets now count from the mean arrival at the registers
set clock_tree_built 1
read_mode func func
read_mode shift shift
estimate_parasitics -placement
report_clock_figures $::env(STAGE_OUT)/clock.before_repair.rpt {func_slow func_fast}

# Setup first in LVT and RVT, then SLVT on the failing paths alone. Hold at both corners
# in both modes keeps a margin for the routed wires, and pads the SRAM inputs for their
# 50 ps hold.
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 5
if {[sta::worst_slack -max] < 0} {
  unset_dont_use {*_ASAP7_75t_SL}
  repair_timing -setup -setup_margin 0 -few_cells
  set_dont_use {*_ASAP7_75t_SL}
}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

report_clock_figures $::env(STAGE_OUT)/clock.rpt {func_slow func_fast}
report_design_area
save_stage 1

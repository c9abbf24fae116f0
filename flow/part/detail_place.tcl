source flow/setup.tcl
load_stage

# legal places for the spares and the cells they overlap
detailed_placement
estimate_parasitics -placement
repair_design

# Setup repair works in LVT and RVT first and takes SLVT only for what is left, on the
# failing paths alone, which must stay at or under a quarter of the cells.
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin 0
if {[sta::worst_slack -max] < 0} {
  unset_dont_use {*_ASAP7_75t_SL}
  repair_timing -setup -setup_margin 0 -few_cells
}
detailed_placement
optimize_mirroring
check_placement -verbose

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
if {$slvt > 0.25 * $total} { puts "warning: SLVT is over a quarter of the cells" }

report_design_area
save_stage 1

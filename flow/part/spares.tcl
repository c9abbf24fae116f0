source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage

# Groups sit at the centres of a grid of cells no larger than 34 um, so a group is at most
# 24 um from any point of its grid cell; points on a macro move to its nearest free side.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set width [expr {[microns [$core xMax]] - $x0}]
set height [expr {[microns [$core yMax]] - $y0}]
set columns [expr {int(ceil($width / 34.0))}]
set rows [expr {int(ceil($height / 34.0))}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [off_macros [expr {$x0 + ($column + 0.5) * $width / $columns}] \
      [expr {$y0 + ($row + 0.5) * $height / $rows}] 3.0]
  }
}

set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend chain_flops $inst }
}
insert_spares $points 0.021 [port_net core_clk] $chain_flops
check_spare_reach $points 25.0

save_stage

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage

# Top cells stand only in the spine, the two vertical channels of each row and the east
# strip, so the groups follow those at a pitch of at most 34 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set partitions {}
foreach index {0 1 2 3 4 5} {
  set box [[$block findInst u_part$index] getBBox]
  lappend partitions [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [lindex $partitions 0] part_x0 part_y0 part_x1 part_y1
set spine_y [expr {($part_y1 + [lindex $partitions 3 1]) / 2}]
set strip_x0 [lindex $partitions 2 2]

proc spread {from to pitch} {
  set count [expr {max(1, int(ceil(($to - $from) / $pitch)))}]
  lmap step [lsearch -all [lrepeat $count x] x] { expr {$from + ($step + 0.5) * ($to - $from) / $count} }
}

set points {}
foreach x [spread $x0 $strip_x0 34.0] { lappend points [list $x $spine_y] }
foreach left {0 1} {
  set channel_x [expr {([lindex $partitions $left 2] + [lindex $partitions [expr {$left + 1}] 0]) / 2}]
  foreach y [concat [spread $y0 [expr {$spine_y - 17}] 34.0] [spread [expr {$spine_y + 17}] $y1 34.0]] {
    lappend points [list $channel_x $y]
  }
}
foreach x [spread $strip_x0 $x1 34.0] {
  foreach y [spread $y0 $y1 34.0] { lappend points [list $x $y] }
}
set points [lmap point $points { off_macros {*}$point 0.6 }]

set chain_flops {}
foreach cell [all_registers -clock core_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend chain_flops $inst }
}
insert_spares $points 0.021 [port_net core_clk] $chain_flops
check_spare_reach $points 25.0

save_stage

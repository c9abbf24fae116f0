source flow/setup.tcl
source flow/figures.tcl
source flow/clock_tree.tcl
load_stage {func shift} {slow fast}
estimate_parasitics -placement
set block [ord::get_db_block]

# core_clk: one tree to the partition clock pins and one to the top's registers, both from
# roots in the spine under the clock pin, with equal stages and lengths on every branch
# (plan, "Clocks and resets")
set clock_cell BUFx24_ASAP7_75t_SL
set leaf_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tip_levels 4
set tip_sinks 250
set port_chain 2
set port_chain_cell BUFx2_ASAP7_75t_R
set port_root_cell BUFx16f_ASAP7_75t_SL
set port_leaf_cell BUFx12f_ASAP7_75t_SL

set pins {}
foreach index {0 1 2 3 4 5} {
  set term [[$block findInst u_part$index] findITerm core_clk]
  lassign [$term getAvgXY] found x y
  dict set pins u_part$index [list $term [microns $x] [microns $y]]
}
set spine_y [expr {([microns [[[$block findInst u_part0] getBBox] yMax]] + \
  [microns [[[$block findInst u_part3] getBBox] yMin]]) / 2}]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set root_x [microns $pin_x]
set span [expr {([lindex [dict get $pins u_part2] 1] - [lindex [dict get $pins u_part0] 1]) / 4}]
puts [format "clock pin at %.3f um, spine at %.3f um, span %.1f um" $root_x $spine_y $span]

set clock_net [[$block findBTerm core_clk] getNet]
# port registers: those on paths from the inputs and to the outputs, clocks and scan enable
# aside
set port_cells {}
foreach port [all_inputs] {
  if {[get_name $port] in {core_clk sample_clk scan_en}} continue
  foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
    dict set port_cells [[sta::sta_to_db_inst $cell] getName] 1
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    dict set port_cells [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set sinks {}
set port_sinks {}
foreach term [$clock_net getITerms] {
  if {![$term isInputSignal] || [[[$term getInst] getMaster] getName] eq "xsm_part"} continue
  lassign [$term getAvgXY] found x y
  if {[dict exists $port_cells [[$term getInst] getName]]} {
    lappend port_sinks [list $term [microns $x] [microns $y]]
  } else {
    lappend sinks [list $term [microns $x] [microns $y]]
  }
}
puts "clock sinks: [llength $sinks] on the register tree, [llength $port_sinks] port registers"

# columns: name, partitions, x of the buffer, span buffer that feeds it
set columns [list \
  west  {u_part0 u_part3} [lindex [dict get $pins u_part0] 1] west \
  south {u_part1}         [lindex [dict get $pins u_part1] 1] west \
  north {u_part4}         [lindex [dict get $pins u_part4] 1] east \
  east  {u_part2 u_part5} [lindex [dict get $pins u_part2] 1] east]

# registers and clock gates by their length of the spine
set west [tcl::mathfunc::min {*}[lmap item $sinks { lindex $item 1 }]]
set east [tcl::mathfunc::max {*}[lmap item $sinks { lindex $item 1 }]]
set half [expr {max($root_x - $west, $east - $root_x)}]
set tip_count [expr {1 << $tip_levels}]
set length [expr {2.0 * $half / $tip_count}]
set tips {}
foreach sink $sinks {
  set index [expr {int(floor(([lindex $sink 1] - $root_x + $half) / $length))}]
  dict lappend tips [expr {min($tip_count - 1, max(0, $index))}] $sink
}
# a tip with many registers drives them as several groups, so that the tree builder's
# trees below the tips come out about equally deep
dict for {index group} $tips {
  dict set tips $index [split_groups $group [expr {max(1, int(round([llength $group] / double($tip_sinks))))}]]
}
puts [format "register tree: %d tips %.1f um apart, %d of them with registers" $tip_count $length [dict size $tips]]
set ::line_tree_nets {}
set ::line_tree_tips {}
build_line_tree $root_x $half $tip_levels $spine_y $tips $clock_cell ck_register
set group_nets $::line_tree_tips
set trunk_nets $::line_tree_nets

# port branches: the port registers east and west of the root hang on the nearest tip
# through a chain of RVT buffers, whose length the port stage tunes on extracted wires
foreach side {west east} {
  set branch {}
  foreach sink $port_sinks {
    if {($side eq "east") == ([lindex $sink 1] > $root_x)} { lappend branch $sink }
  }
  if {![llength $branch]} continue
  set port_leaves {}
  set index 0
  foreach group [split_groups $branch [expr {max(1, ([llength $branch] + 31) / 32)}]] {
    lassign [centre_of $group] x y
    lappend port_leaves [buffer_at [lmap item $group { lindex $item 0 }] $x $y $port_leaf_cell ck_port_${side}_leaf_$index]
    incr index
  }
  lassign [centre_of $branch] port_x port_y
  set loads [list [buffer_at $port_leaves $port_x $port_y $port_root_cell ck_port_${side}_root]]
  for {set link 0} {$link < $port_chain} {incr link} {
    set loads [list [buffer_at $loads $port_x $port_y $port_chain_cell ck_port_${side}_chain_$link]]
  }
  set source ""
  set shortest 1e9
  foreach net $group_nets {
    set x ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set x [microns [lindex [[$term getInst] getLocation] 0]] }
    }
    if {$x ne "" && abs($x - $port_x) < $shortest} {
      set shortest [expr {abs($x - $port_x)}]
      set source $net
    }
  }
  set first [lindex $loads 0]
  $first disconnect
  $first connect $source
  puts [format "%s port branch: %d registers, %d leaves, %d chain cells, from %s" $side [llength $branch] \
    [llength $port_leaves] $port_chain [$source getName]]
}

# partition tree
set span_loads {}
foreach {name parts column_x feed} $columns {
  set loads [lmap part $parts { lindex [dict get $pins $part] 0 }]
  set input [buffer_at $loads $column_x $spine_y $clock_cell ck_column_$name]
  lappend trunk_nets [[[$input getInst] findITerm Y] getNet]
  dict lappend span_loads $feed $input
}
set root_loads {}
foreach {name side} {west -1 east 1} {
  set input [buffer_at [dict get $span_loads $name] [expr {$root_x + $side * $span}] $spine_y $clock_cell ck_span_$name]
  lappend trunk_nets [[[$input getInst] findITerm Y] getNet]
  lappend root_loads $input
}
set root [buffer_at $root_loads $root_x $spine_y $clock_cell ck_root]
lappend trunk_nets [[[$root getInst] findITerm Y] getNet] $clock_net
detailed_placement

create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
hold_nets_on_layers $trunk_nets M6-M7

# The tree builder builds the groups' trees, the trees behind the clock gates, which it
# leaves unbuilt unless they are named, and sample_clk's whole tree. Clock gates are copied
# down to their leaves, since a gate ahead of a subtree sees its edge early and its enable
# has to be ready by then.
set_routing_layers -signal M2-M7 -clock M4-M7
set sample_net [[$block findBTerm sample_clk] getNet]
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend gated_nets [$net getName] }
}
puts "clock gates: [llength $gated_nets]"
unset_dont_use {*_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [concat [lmap net $group_nets { $net getName }] [list [$sample_net getName]] $gated_nets] \
  -root_buf [lindex $leaf_cells end] -buf_list $leaf_cells -sink_clustering_size 64 \
  -sink_clustering_max_diameter 60 -max_skew 20 -clone_clock_gates -apply_ndr none
set_dont_use {*_ASAP7_75t_SL}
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

source flow/setup.tcl
source flow/scan.tcl
load_stage

# Chains 0 to 7 run through the partitions in the netlist's own order (part0, part1,
# part2, part5, part4, part3). The top's flops make two more, one for each clock.
set block [ord::get_db_block]
foreach {index clock} {8 core_clk 9 sample_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set chain [pair_synchronizer_stages [lindex [order_by_location $flops 1] 0]]
  stitch_chain $chain scan_in\[$index\] scan_out\[$index\]
  puts [format "chain %d (%s): %d flops, %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

estimate_parasitics -placement
repair_design
save_stage

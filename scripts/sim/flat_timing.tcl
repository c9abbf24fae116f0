set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set_thread_count $::env(FLAT_THREADS)

# one corner a session, as sign-off times it
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design xsm_top

# The netlists carry their clock trees, which the SDC reads for the mean clock arrival at
# the registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# parasitics of the top and of each partition copy
set partitions [lsort [lmap cell [get_cells -filter "ref_name == xsm_part" *] { get_full_name $cell }]]
if {[llength $partitions] != 6} { error "expected 6 partitions, found [llength $partitions]" }
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions { read_spef -path $partition $::env(FLAT_PART_SPEF) }
report_parasitic_annotation > $out.annotation.rpt

check_setup -verbose > $out.check_setup.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out.hold.rpt
set port_setup [sta::worst_slack -max]
set port_hold [sta::worst_slack -min]

# Port budgets count from the mean clock arrival at the top's own registers, and the top's
# sign-off times them so. Here the partitions' registers join that mean and move every
# budget, so the ports are only reported, and the hierarchy is judged between registers.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out.setup.internal.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out.hold.internal.rpt

# paths across a partition's edge
set edge [get_pins -of_objects [get_cells $partitions]]
report_checks -through $edge -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $out.edge.rpt
report_checks -through $edge -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $out.edge.rpt
proc worst {delay pins} {
  set slacks [lmap path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    sta::time_sta_ui [$path slack]
  }]
  tcl::mathfunc::min {*}$slacks
}
set edge_setup [worst max $edge]
set edge_hold [worst min $edge]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [format "%-6s %-5s setup WNS %8.1f ps  hold WNS %8.1f ps  (at partition edges %.1f and %.1f ps, with ports %.1f and %.1f ps)" \
  $mode $corner $setup $hold $edge_setup $edge_hold $port_setup $port_hold]
set file [open $out.wns.rpt w]
puts $file $summary
close $file
puts $summary
if {$setup < 0 || $hold < 0} { exit 1 }

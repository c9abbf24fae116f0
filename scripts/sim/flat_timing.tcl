set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set_thread_count $::env(FLAT_THREADS)

# one corner a session, as sign-off times it
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design xsm_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == xsm_part" *] { get_full_name $cell }]]
if {[llength $partitions] != 6} { error "expected 6 partitions, found [llength $partitions]" }
set in_partition "^([join $partitions |])/"

# parasitics of the top and of each partition copy, read before the SDC so that the budgets'
# reference register is chosen on extracted wires, as sign-off chooses it
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions { read_spef -path $partition $::env(FLAT_PART_SPEF) }
report_parasitic_annotation > $out.annotation.rpt

# The SDC counts each port budget from the register nearest the mean clock arrival of the
# registers it finds. Here it would find the partitions' registers too, which the top's
# sign-off sees only as blocks, so the budget procedures' register list is cut to the top's own each
# time the SDC sources it. A session where the list was never cut stops.
set top_sink_calls 0
proc top_sinks {clock} {
  incr ::top_sink_calls
  set kept {}
  dict for {scene pins} [::clock_arrival::every_sink $clock] {
    dict for {pin time} $pins {
      if {![regexp $::in_partition [get_full_name $pin]]} { dict set kept $scene $pin $time }
    }
  }
  return $kept
}
proc cut_sinks {args} {
  if {[info commands ::clock_arrival::sinks] eq "" || [interp alias {} ::clock_arrival::sinks] ne ""} return
  catch { rename ::clock_arrival::every_sink {} }
  rename ::clock_arrival::sinks ::clock_arrival::every_sink
  interp alias {} ::clock_arrival::sinks {} top_sinks
}

# the netlists carry their clock trees, which the SDC reads for the mean arrival
set ::clock_tree_built 1
trace add execution source leave cut_sinks
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} { read_sdc $::env(FLAT_EXTRA_SDC) }
trace remove execution source leave cut_sinks
if {!$top_sink_calls} { error "the SDC chose its port budgets' reference without the top's register list" }
set_propagated_clock [all_clocks]

# parasitics again after the SDC, as sign-off reads them
read_spef $::env(FLAT_TOP_SPEF)

# The budgets' reference at each clock, as the SDC set it: the register, its clock arrival,
# and the mean over the top's registers.
write_sdc $out.sdc
set chosen {}
set file [open $out.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set chosen $clock $pin 1
  }
}
close $file
set references {}
dict for {clock pins} $chosen {
  if {[dict size $pins] != 1} { error "$clock: budgets count from [dict size $pins] reference registers" }
  set pin [lindex [dict keys $pins] 0]
  if {[regexp $in_partition $pin]} { error "$clock: the budgets' reference $pin lies in a partition" }
  set arrivals {}
  dict for {sink time} [lindex [dict values [top_sinks $clock]] 0] { dict set arrivals [get_full_name $sink] $time }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  lappend references [format "reference %-10s %5d registers, mean %6.1f ps, %s at %6.1f ps" \
    $clock [dict size $arrivals] $mean $pin [dict get $arrivals $pin]]
}
if {![llength $references]} { error "no port budget counts from a reference register" }

check_setup -verbose > $out.check_setup.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out.hold.rpt

# Every port bit against its budget, or against its bound where a set_max_delay replaces
# the clock relation, as on the asynchronous resets. Clock inputs and ports held by case
# analysis have no budget.
set ports {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] ne "X"} continue
  lappend ports [list [get_full_name $port] in -from $port]
}
foreach port [all_outputs] { lappend ports [list [get_full_name $port] out -to $port] }
set row "%-20s %-3s %-5s %9s %-6s %5s %s"
set file [open $out.ports.rpt w]
puts $file [join $references \n]
puts $file [format $row port dir check slack_ps kind misses path_end]
set port_worst {setup "" hold ""}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry name direction side port
  if {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    puts $file [format $row $name $direction - unconnected - - -]
    continue
  }
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
      if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    if {$worst eq ""} {
      puts $file [format $row $name $direction $check untimed - - -]
      continue
    }
    set slack [sta::time_sta_ui [$worst slack]]
    set kind [expr {[$worst is_path_delay] ? "bound" : "budget"}]
    set end [get_full_name [expr {$direction eq "in" ? [$worst pin] : [$worst startpoint]}]]
    set misses 0
    if {$slack < 0} {
      set misses [llength [find_timing_paths $side $port -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
    }
    puts $file [format $row $name $direction $check [format %.1f $slack] $kind $misses $end]
    if {[dict get $port_worst $check] eq "" || $slack < [dict get $port_worst $check]} { dict set port_worst $check $slack }
  }
}
close $file
report_checks -from [all_inputs] -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out.ports.paths.rpt
report_checks -to [all_outputs] -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $out.ports.paths.rpt
report_checks -from [all_inputs] -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $out.ports.paths.rpt
report_checks -to [all_outputs] -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $out.ports.paths.rpt

# The ports are judged from their report against the open items. Here the hierarchy is
# judged between registers.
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
set summary [format "%-6s %-5s setup WNS %8.1f ps  hold WNS %8.1f ps  (at partition edges %.1f and %.1f ps, ports %.1f and %.1f ps)" \
  $mode $corner $setup $hold $edge_setup $edge_hold {*}[dict values $port_worst]]
set file [open $out.wns.rpt w]
puts $file $summary
close $file
puts $summary
if {$setup < 0 || $hold < 0} { exit 1 }

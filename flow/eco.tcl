source flow/setup.tcl
source flow/spares.tcl
set clock_tree_built 1
load_stage {func shift} {slow fast}
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set top_layer [expr {$::env(LEVEL) eq "xsm_part" ? "M5" : "M7"}]
set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
remove_fillers

# Register clock pins keep under the typical corner's 60 ps. Leaves aim at 60 ps at the
# slow corner, which left one routed leaf of the partition at 89 ps (typical) after setup
# repair had moved registers onto it.
repair_clock_slew_on_routes 60 $route_args

# The partition's port registers, the resets that core_rst_n reaches without a register
# between among them, stay within the port skew of the mean clock arrival. A leaf that
# the tree builder hung below another leaf read 68 ps late on its routes with 15 of them
# on it, where placement's estimate had read 6 ps. Each port register more than 25 ps
# from the mean moves to the nearest leaf whose sinks arrive within 10 ps of it.
if {$::env(LEVEL) eq "xsm_part"} {
  source flow/figures.tcl
  extract_parasitics
  write_spef $::env(STAGE_OUT)/eco.spef
  read_spef $::env(STAGE_OUT)/eco.spef
  set scene func_slow
  set port_cells {}
  foreach port [all_inputs] {
    if {[get_name $port] in {scan_en core_clk}} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
  }
  set arrivals {}
  set leaf_times {}
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![is_register [$pin instance]]} continue
    set time [clock_arrival $pin $scene]
    if {$time eq ""} continue
    set cell [$pin instance]
    dict set arrivals [get_full_name $cell] [list $time $cell]
    set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
    dict lappend leaf_times [$net getName] $time
  }
  set times [lmap item [dict values $arrivals] { lindex $item 0 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set block [ord::get_db_block]
  set leaves {}
  dict for {name list} $leaf_times {
    set leaf [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    set net [$block findNet $name]
    if {abs($leaf - $mean) > 10 || [llength [$net getITerms]] > 64} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { lappend leaves [list $net {*}[[$term getInst] getLocation]] }
    }
  }
  global_route -start_incremental
  set moved 0
  dict for {name item} $arrivals {
    lassign $item time cell
    if {abs($time - $mean) <= 25 || ![dict exists $port_cells $name]} continue
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
      lassign $leaf net lx ly
      list [expr {abs($lx - $x) + abs($ly - $y)}] $net
    }]] 0]
    if {$nearest eq ""} { error "no leaf within 10 ps of the mean for $name" }
    set term [$inst findITerm CLK]
    puts [format "port register %s: %.1f ps, mean %.1f, to %s %.1f um away" $name $time $mean \
      [[lindex $nearest 1] getName] [microns [lindex $nearest 0]]]
    $term disconnect
    $term connect [lindex $nearest 1]
    incr moved
  }
  puts "port registers moved to another leaf: $moved"
  global_route -end_incremental
  if {$moved} { detailed_route {*}$route_args }
}

# Hold buffers sized on earlier estimates come out of paths that miss setup but keep over
# 20 ps of hold, one a path: an egress output of the top kept 24 ps of hold behind four
# of them and missed setup by 12 ps.
extract_parasitics
write_spef $::env(STAGE_OUT)/eco.spef
read_spef $::env(STAGE_OUT)/eco.spef
set trimmed {}
foreach path [find_timing_paths -path_delay max -group_path_count 300 -slack_max 0] {
  set hold [lindex [find_timing_paths -to [$path endpoint] -path_delay min] 0]
  if {$hold eq "" || [sta::time_sta_ui [$hold slack]] < 20} continue
  foreach pin [[$path path] pins] {
    set cell [get_name [$pin instance]]
    if {[string match hold* $cell] && $cell ni $trimmed} {
      lappend trimmed $cell
      break
    }
  }
}
puts "hold buffers taken out: [llength $trimmed]"
if {[llength $trimmed]} {
  global_route -start_incremental
  remove_buffers {*}$trimmed
  global_route -end_incremental
  detailed_route {*}$route_args
}

# the retuned tree moves latencies, so setup and hold are repaired again on its routes,
# and late registers may take an earlier clock
repair_timing_on_routes 2 5 $route_args 1

# Hold ends that the routed repair left get one delay cell in front of the pin, where
# setup has room for it.
extract_parasitics
write_spef $::env(STAGE_OUT)/eco.spef
read_spef $::env(STAGE_OUT)/eco.spef
global_route -start_incremental
set padded 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 2] {
  set pin [$path endpoint]
  set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$setup eq "" || [sta::time_sta_ui [$setup slack]] < 40} continue
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_eco -net_name hold_eco
  incr padded
}
puts "hold ends padded: $padded"
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args -output_drc $::env(STAGE_OUT)/drc.rpt

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(STAGE_OUT)/drc.rpt
check_routed_wires

# The partition's last stage that adds or moves cells ends with every cell within reach of
# a spare group; the top's port stage, which comes after this one, ends so itself.
if {$::env(LEVEL) eq "xsm_part"} {
  settle_spare_reach 24.0 $route_args {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
}

save_stage 1

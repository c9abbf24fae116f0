source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
set clock_tree_built 1
load_stage {func shift} {slow fast}
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
remove_fillers

# The port budgets' reference register is the one nearest the mean clock arrival when the
# SDC is read. Read again on extracted wires, the choice follows them, as sign-off's does.
extract_parasitics
write_spef $::env(STAGE_OUT)/port_eco.spef
read_spef $::env(STAGE_OUT)/port_eco.spef
foreach mode {func shift} { read_mode $mode $mode }

source flow/figures.tcl
global_route -start_incremental

# Hold on paths from input ports, whose budgets count from the mean clock arrival (plan,
# "Port budgets"). A hold miss fails at any clock, so only ends that miss are padded, and
# they are padded until they meet hold.
proc port_hold_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 400 -slack_max 0] {
    if {[[$path startpoint] is_top_level_port]} { lappend ends [get_full_name [$path endpoint]] }
  }
  return $ends
}

# Hold cells that earlier stages put on the ready's paths come out first, so that the
# padding below is sized once, on this stage's wires, and only at the ends that need it.
set block [ord::get_db_block]
set trimmed {}
foreach path [find_timing_paths -from [get_ports context_tready] -path_delay max -group_path_count 400 -slack_max 1e6] {
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {![string match hold* $name] || $name in $trimmed} continue
    lappend trimmed $name
  }
}
puts "hold cells taken off the ready's paths: [llength $trimmed]"
if {[llength $trimmed]} { remove_buffers {*}$trimmed }

proc clock_means {} {
  set block [ord::get_db_block]
  set all {slow {} fast {}}
  set branch {}
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![is_register [$pin instance]]} continue
    set driver ""
    set clock_term [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    foreach term [[$clock_term getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver [[$term getInst] getName] }
    }
    set side ""
    regexp {^ck_port_([a-z]+)_leaf} $driver -> side
    foreach corner {slow fast} {
      set time [clock_arrival $pin func_$corner]
      if {$time eq ""} continue
      dict lappend all $corner $time
      if {$side ne ""} { dict lappend branch $side $corner $time }
    }
  }
  set means {}
  foreach corner {slow fast} {
    set times [dict get $all $corner]
    dict set means all $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  dict for {side corners} $branch {
    foreach corner {slow fast} {
      set times [dict get $corners $corner]
      dict set means $side $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}
# Port branches: each chain in front of a branch's registers gets longer or shorter by
# whole cells. The east branch takes the length at which its worst port path is best, a
# hold miss counted at what padding it costs at setup; the west branch, whose ports are
# resets and scan, comes within port_aim of the mean at SS.
set port_aim -8.0
proc branch_of {side} {
  set chain {}
  set root ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^ck_port_${side}_chain_" [$inst getName]]} { lappend chain $inst }
    if {[regexp "^ck_port_${side}_root" [$inst getName]]} { set root $inst }
  }
  list $chain $root
}
proc stage_delay {inst corner} {
  expr {[clock_arrival [sta::db_to_sta_pin [$inst findITerm Y]] func_$corner] \
    - [clock_arrival [sta::db_to_sta_pin [$inst findITerm A]] func_$corner]}
}
proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} { return 1e9 }
  sta::time_sta_ui [$path slack]
}
proc port_score {step step_fast cells} {
  set inputs [get_ports {control_tdata* control_tkeep* control_tlast control_tvalid context_tready}]
  set outputs [get_ports {control_tready context_tdata* context_tkeep* context_tlast context_tvalid}]
  set input_setup [expr {[worst_slack -from $inputs -path_delay max -scene func_slow] + 0.95 * $step * $cells}]
  set input_hold [expr {[worst_slack -from $inputs -path_delay min -scene func_fast] - 1.05 * $step_fast * $cells}]
  set output_setup [expr {[worst_slack -to $outputs -path_delay max -scene func_slow] - 1.05 * $step * $cells}]
  set output_hold [expr {[worst_slack -to $outputs -path_delay min -scene func_fast] + 0.95 * $step_fast * $cells}]
  expr {min($input_setup + min(0.0, $input_hold - 3.0) / 0.52, $output_setup + min(0.0, $output_hold - 3.0) / 0.52)}
}
proc add_chain_cells {side first count} {
  lassign [location $first] x y
  for {set link 0} {$link < $count} {incr link} {
    set new [insert_buffer -load_pins [list "[$first getName]/A"] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list $x $y] -buffer_name ck_port_${side}_chain_eco -net_name ck_port_${side}_chain_eco]
    set first [[ord::get_db_block] findInst [get_full_name $new]]
    [[$first findITerm Y] getNet] setSigType CLOCK
  }
}
set means [clock_means]
foreach side {west east} {
  if {![dict exists $means $side]} continue
  lassign [branch_of $side] chain root
  set step 27.0
  set step_fast 17.0
  if {[llength $chain]} {
    set step [expr {[tcl::mathop::+ {*}[lmap inst $chain { stage_delay $inst slow }]] / [llength $chain]}]
    set step_fast [expr {[tcl::mathop::+ {*}[lmap inst $chain { stage_delay $inst fast }]] / [llength $chain]}]
  }
  set offset [expr {[dict get $means $side slow] - [dict get $means all slow]}]
  set offset_fast [expr {[dict get $means $side fast] - [dict get $means all fast]}]
  if {$side eq "east"} {
    set change 0
    set best [port_score $step $step_fast 0]
    for {set cells [expr {-[llength $chain]}]} {$cells <= 4} {incr cells} {
      set score [port_score $step $step_fast $cells]
      if {$score > $best + 0.5} {
        set best $score
        set change $cells
      }
    }
  } else {
    set change [expr {max(-[llength $chain], int(round(($port_aim - $offset) / $step)))}]
  }
  puts [format "%s port registers: %.1f ps at SS and %.1f ps at FF against the mean, %d chain cells of %.1f and %.1f ps; %+d cells" \
    $side $offset $offset_fast [llength $chain] $step $step_fast $change]
  if {$change > 0} {
    set first $root
    foreach inst $chain {
      set driver ""
      foreach term [[[$inst findITerm A] getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver [[$term getInst] getName] }
      }
      if {![string match ck_port_* $driver]} { set first $inst }
    }
    add_chain_cells $side $first $change
  } elseif {$change < 0} {
    remove_buffers {*}[lmap inst [lrange $chain 0 [expr {-$change - 1}]] { $inst getName }]
  }
}


# Hold on the ready's stem made of wire, where it needs more than one delay cell gives:
# a detour of the stem through an SLVT BUFx12f north along the east strip, whose length
# comes from the hold it has to add (plan, "Port budgets"). It starts at four fifths of
# it and the guard after routing moves it either way. The cell and its wires are kept from
# the repairs, which would take the detour out.
set detour_cell BUFx12f_ASAP7_75t_SL
set detour_aim 3.0
proc ready_hold {} {
  set path [lindex [find_timing_paths -from [get_ports context_tready] -path_delay min -scene func_fast] 0]
  sta::time_sta_ui [$path slack]
}
proc detour_gain {length} {
  if {$length <= 45.0} { return [expr {11.0 + 0.19 * $length}] }
  expr {19.5 + 0.35 * ($length - 45.0)}
}
proc detour_length {gain} {
  if {$gain <= 19.5} { return [expr {max(0.0, ($gain - 11.0) / 0.19)}] }
  expr {45.0 + ($gain - 19.5) / 0.35}
}
proc stem_detour {length} {
  set block [ord::get_db_block]
  set port_buffer ""
  foreach term [[[$block findBTerm context_tready] getNet] getITerms] {
    if {[$term isInputSignal]} { set port_buffer [$term getInst] }
  }
  set stem [[$port_buffer findITerm Y] getNet]
  set loads {}
  foreach term [$stem getITerms] {
    if {[$term isInputSignal]} { lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]" }
  }
  lassign [location $port_buffer] x y
  set ::stem_origin_y $y
  set detour [insert_buffer -load_pins $loads -buffer_cell $::detour_cell \
    -location [list [expr {$x - 3.0}] [expr {$y + $length}]] -buffer_name stem_detour -net_name stem_detour]
  set detour [$block findInst [get_full_name $detour]]
  $detour setDoNotTouch 1
  set_dont_touch [list [$stem getName] [[[$detour findITerm Y] getNet] getName]]
  return $detour
}
# The ready's input buffer in the fastest threshold: it serves every end at SS, and the
# ends' own padding, mostly on their short paths alone, gives back the hold it takes at FF.
foreach term [[[$block findBTerm context_tready] getNet] getITerms] {
  if {![$term isInputSignal]} continue
  set master [[[$term getInst] getMaster] getName]
  if {[regexp {^(.*)_(L|R)$} $master -> stem]} {
    set touch [[$term getInst] isDoNotTouch]
    [$term getInst] setDoNotTouch 0
    replace_cell [[$term getInst] getName] ${stem}_SL
    [$term getInst] setDoNotTouch $touch
    puts "ready's input buffer [[$term getInst] getName]: $master to ${stem}_SL"
  }
}
set unpadded [ready_hold]
set need [expr {$detour_aim - $unpadded}]
puts [format "ready's hold at FF before padding: %.1f ps, %.1f ps short of the aim" $unpadded $need]
set detour ""
if {$need > [detour_gain 0.0]} {
  set detour [stem_detour [detour_length [expr {0.8 * $need}]]]
  puts "stem detour: [$detour getName] at [location $detour]"
}

# The ready's ends that miss hold each get a delay cell of their own, a second where one
# is not enough, so that the ends short of setup keep their paths bare. A cell on the
# shared stem would cost every end its delay at SS. The ready reaches most ends' last gate
# at two inputs, and where the short path and the long one take different inputs, the
# cell goes in front of the short path's input alone; otherwise the gate first goes one
# threshold slower, then the cell goes in front of the register.
proc last_gate_input {path} {
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    if {[string match hold* [get_full_name [$pin instance]]] || [is_register [$pin instance]]} continue
    return $pin
  }
  return ""
}
proc pad_ready_ends {margin cell} {
  set padded 0
  set at_inputs 0
  set slowed 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -from [get_ports context_tready] -path_delay min -scene func_fast \
        -group_path_count 400 -slack_max $margin] {
      set end [$path endpoint]
      set long_path [lindex [find_timing_paths -from [get_ports context_tready] -to $end -path_delay max \
        -scene func_slow] 0]
      set short [last_gate_input $path]
      set long [expr {$long_path eq "" ? "" : [last_gate_input $long_path]}]
      if {$short ne "" && $long ne "" && [get_full_name $short] ne [get_full_name $long]
          && [get_full_name [$short instance]] eq [get_full_name [$long instance]]} {
        lappend pins $short
        incr at_inputs
        continue
      }
      # SL to L: about 5 ps at SS and 2.5 at FF, against 20 and 10 for the cell
      set gate [expr {$short eq "" ? "" : [$short instance]}]
      set master [expr {$gate eq "" ? "" : [get_property [get_lib_cells -of_objects $gate] name]}]
      if {$round == 0 && [string match *_SL $master]} {
        set slower [string range $master 0 end-3]_L
        if {[llength [get_lib_cells */$slower]]} {
          replace_cell [get_full_name $gate] $slower
          incr slowed
          continue
        }
      }
      lappend pins $end
    }
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name hold_ready -net_name hold_ready
      incr padded
    }
  }
  puts "delay cells in front of the ready's ends: $padded, $at_inputs of them on the short path's input alone; gates made slower: $slowed"
}
pad_ready_ends 0.5 BUFx2_ASAP7_75t_SL

# The tuned port branches move their registers against the rest, which leaves scan paths
# from them short of hold: every other end that misses hold and has 40 ps of setup gets
# a delay cell in front of its pin.
set padded 0
foreach scene {func_fast shift_fast func_slow shift_slow} {
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 400 -slack_max 2] {
    if {[get_full_name [$path startpoint]] eq "context_tready"} continue
    set pin [$path endpoint]
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$setup eq "" || [sta::time_sta_ui [$setup slack]] < 40} continue
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_port -net_name hold_port
    incr padded
  }
}
puts "delay cells in front of other ends short of hold: $padded"

set ends [port_hold_ends]
puts "hold ends from input ports: [llength $ends]"
if {[llength $ends]} {
  repair_timing -hold -hold_margin 3 -allow_setup_violations -hold_missed_only
}
puts "hold ends from input ports after repair: [llength [port_hold_ends]]"

# the ready's fan-out behind the padding is sized again for setup, hold kept at its margin;
# 6 ps are kept in hand for the routes, since the nets this stage changes are timed on
# estimates here
repair_timing -setup -setup_margin 6 -hold_margin 3

# Other input ports keep 5 ps of setup over the gap to sign-off: on an end with 20 ps of
# hold in every scene, the first hold cell comes out.
set spared {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 5] {
  set start [$path startpoint]
  if {![$start is_top_level_port] || [get_full_name $start] eq "context_tready"} continue
  set hold [lindex [find_timing_paths -to [$path endpoint] -path_delay min] 0]
  if {$hold eq "" || [sta::time_sta_ui [$hold slack]] < 20} continue
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[string match hold* $name] && $name ni $spared} {
      lappend spared $name
      break
    }
  }
}
puts "hold cells taken off port ends short of setup: [llength $spared] ($spared)"
if {[llength $spared]} { remove_buffers {*}$spared }
puts "hold ends from input ports after setup repair: [llength [port_hold_ends]]"

# Tap inputs cross a partition to the spine with only the budgets' BUFx4 to drive them,
# since no cell fits over a partition. At twice the spacing their coupling, and so their
# slew, stays under the limit.
create_ndr -name tap_spacing -spacing {M2:M7 *2}
set block [ord::get_db_block]
set spaced 0
foreach port [get_ports {tap_data* tap_valid*}] {
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  assign_ndr -ndr tap_spacing -net [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr spaced
}
puts "tap inputs routed again at twice the spacing: $spaced"
# The trees, hold repair and ECOs add about 17% to the top's cells after the spares stage,
# so spare groups take more sets of gates, inputs on their tie-low nets, until spares are
# 2.3% of the cells' area, over the 2% asked of the routed cells. A set goes only to a group
# with room for it and two more within 10 um across and 1.5 um up or down of its tie cell:
# in full rows the legalizer put a set up to 48 um away, which drew the group's centre away
# from the cells that it serves (run 82).
proc free_room {points} {
  set block [ord::get_db_block]
  set windows {}
  foreach point $points {
    lassign $point x y
    set x0 [dbu [expr {$x - 10.0}]]
    set x1 [dbu [expr {$x + 10.0}]]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < [dbu [expr {$y - 1.5}]] || [$box yMax] > [dbu [expr {$y + 1.5}]]} continue
      set lo [expr {max($x0, [$box xMin])}]
      set hi [expr {min($x1, [$box xMax])}]
      if {$hi > $lo} { lappend rows [list [$box yMin] [$box yMax] $lo $hi] }
    }
    lappend windows [list $x0 $x1 [dbu [expr {$y - 1.5}]] [dbu [expr {$y + 1.5}]] $rows]
  }
  set free [lmap window $windows { tcl::mathop::+ 0 {*}[lmap row [lindex $window 4] { expr {[lindex $row 3] - [lindex $row 2]}}] }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set index -1
    foreach window $windows {
      incr index
      lassign $window wx0 wx1 wy0 wy1 rows
      if {[$box xMin] >= $wx1 || [$box xMax] <= $wx0 || [$box yMin] >= $wy1 || [$box yMax] <= $wy0} continue
      foreach row $rows {
        lassign $row y0 y1 lo hi
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $hi || [$box xMax] <= $lo} continue
        lset free $index [expr {[lindex $free $index] - (min($hi, [$box xMax]) - max($lo, [$box xMin]))}]
      }
    }
  }
  lmap room $free { microns $room }
}
proc spare_share {} {
  set cells 0.0
  set spares 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cells [expr {$cells + $area}]
    if {[string match spare_* [$inst getName]]} { set spares [expr {$spares + $area}] }
  }
  expr {100.0 * $spares / $cells}
}
set set_width [tcl::mathop::+ {*}[lmap gate $spare_gates { microns [[[ord::get_db] findMaster $gate] getWidth] }]]
set groups {}
foreach low [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_tielo$} [$low getName] -> prefix]} { lappend groups [list $prefix $low {*}[cell_centre $low]] }
}
set rooms [free_room [lmap group $groups { lrange $group 2 3 }]]
set added 0
set sets {}
proc add_gate_set {prefix low x y index} {
  global spare_gates
  set low_net [[$low findITerm L] getNet]
  foreach gate $spare_gates {
    set kind [string tolower [lindex [split $gate _] 0]]
    set inst [place_spare ${prefix}_${kind}_eco[expr {$index > 1 ? $index : ""}] $gate $x $y]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { $term connect $low_net }
    }
    $inst setDoNotTouch 1
  }
  llength $spare_gates
}
# every group with room takes one set, then one more each, in turn, until the share is met
for {set round 1} {$round == 1 || [spare_share] < 2.3} {incr round} {
  set took 0
  foreach group $groups room $rooms {
    lassign $group prefix low x y
    if {$room < ($round + 2) * $set_width} continue
    if {$round > 1 && [spare_share] >= 2.3} break
    dict incr sets $prefix
    incr added [add_gate_set $prefix $low $x $y $round]
    incr took
  }
  if {!$took} { error "no spare group has room for another set of gates" }
}
puts [format "spare gates added to %d of %d groups: %d, spares %.2f%% of the cells' area" [dict size $sets] [llength $groups] $added [spare_share]]

global_connect

detailed_placement
# Cells that the trees and repairs left, once legalized, more than 21 um from every spare
# group's centre get a group of gates and a tie of their own beside them; the stage's last
# step does the same at 24 um for what the steps after this one add and move.
set added [add_spare_groups [cells_beyond_reach 21.0] 16.0]
puts "spare cells added beside far cells: [llength $added]"
if {[llength $added]} {
  global_connect
  detailed_placement
}
global_route -end_incremental
detailed_route {*}$route_args -output_drc $::env(STAGE_OUT)/drc.rpt

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(STAGE_OUT)/drc.rpt
check_routed_wires

# figures on the final wires, with the reference register chosen on them
proc extract_and_read {} {
  extract_parasitics
  write_spef $::env(STAGE_OUT)/port_eco.spef
  read_spef $::env(STAGE_OUT)/port_eco.spef
  foreach mode {func shift} { read_mode $mode $mode }
}
extract_and_read

# Guard on the routed wires: the ready's ends keep 2 to 6 ps of hold at FF, since sign-off
# reads up to 1.3 ps below this stage. A detour moves by the gap to the aim at 0.35 ps a
# um, and only its nets are routed again; otherwise, or after two moves, SLVT delay cells,
# the smallest step, pad what is left of a miss.
proc route_again {nets} {
  global route_args
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $::env(STAGE_OUT)/drc.rpt
}
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A last repair on the extracted wires, each round routed again. Routing this stage's
# changes moved paths by up to 18 ps against the estimates (u_control_decoder.refused:
# +10.4 ps when repaired above, -7.3 ps once routed), and the ready's ends gain from sizing
# on real wires too. Hold is repaired only where it misses: with a margin of 3 ps the
# repair put 934 hold cells on ends that met, one of them on the path to context_tdata[52],
# which then missed its budget in flat timing (run 63); the guard below sets the ready's.
remove_fillers
repair_timing_on_routes 2 0 $route_args

# Paths to output ports that have under 25 ps of setup at SS lose their first hold cell
# where they hold over 20 ps in every scene. Output budgets count from a reference register
# chosen nearest the mean clock arrival as the SDC is read, and flat timing and sign-off may
# choose another, whose common clock path with the egress registers is shorter:
# context_tdata[52] read +5.2 ps here and -10.7 ps in flat timing of run 63, behind two hold
# cells and 79 ps of hold.
proc output_cells_to_spare {} {
  set cells {}
  foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max \
      -scene func_slow -group_path_count 400 -endpoint_path_count 1 -slack_max 25.0] {
    set end [$path endpoint]
    set held 1
    foreach scene {func_fast shift_fast func_slow shift_slow} {
      set hold [lindex [find_timing_paths -to $end -path_delay min -scene $scene] 0]
      if {$hold eq "" || [sta::time_sta_ui [$hold slack]] < 20.0} { set held 0; break }
    }
    if {!$held} continue
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[string match hold* $name] && $name ni $cells} {
        lappend cells $name
        break
      }
    }
  }
  return $cells
}
set spared [output_cells_to_spare]
puts "hold cells taken off output paths short of setup: [llength $spared] ($spared)"
if {[llength $spared]} {
  global_route -start_incremental
  remove_buffers {*}$spared
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $::env(STAGE_OUT)/drc.rpt
}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(STAGE_OUT)/drc.rpt
check_routed_wires
extract_and_read

proc ready_hold_off {hold} {
  expr {$hold < 2.0 || ($::detour ne "" && $hold > 6.0)}
}
for {set step 0} {[ready_hold_off [set hold [ready_hold]]]} {incr step} {
  puts "ready's hold at FF on the routed wires: [format %.1f $hold] ps"
  remove_fillers
  if {$step < 2 && $detour ne ""} {
    lassign [location $detour] x y
    set y [expr {max($::stem_origin_y + 2.0, $y + ($detour_aim - $hold) / 0.35)}]
    $detour setLocation [dbu $x] [dbu $y]
    detailed_placement
    puts "stem detour moved to [location $detour]"
    route_again [list [[$detour findITerm A] getNet] [[$detour findITerm Y] getNet]]
  } elseif {$hold < 2.0} {
    global_route -start_incremental
    pad_ready_ends 2.0 BUFx2_ASAP7_75t_SL
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $::env(STAGE_OUT)/drc.rpt
  } else {
    break
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $::env(STAGE_OUT)/drc.rpt
  check_routed_wires
  extract_and_read
  if {$step == 2 || $detour eq ""} break
}
puts "ready's hold at FF on the routed wires: [format %.1f [ready_hold]] ps"

# An end that misses setup behind a delay cell in front of its register needs no slower
# gate as well: its last gate goes back to SL, a threshold swap that keeps the routes, and
# back again where its hold at FF would fall under 1.4 ps, which sign-off reads at 0.1 ps
# or more.
proc output_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}
set restored 0
foreach path [find_timing_paths -from [get_ports context_tready] -path_delay max -scene func_slow \
    -group_path_count 400 -slack_max 0.0] {
  set end [$path endpoint]
  set pad [output_driver [[sta::sta_to_db_pin $end] getNet]]
  if {$pad eq "" || ![string match hold_ready* [$pad getName]]} continue
  set gate [output_driver [[$pad findITerm A] getNet]]
  if {$gate eq "" || ![regexp {^(.*)_(L|R)$} [[$gate getMaster] getName] -> stem master_vt]} continue
  set master [[$gate getMaster] getName]
  replace_cell [$gate getName] ${stem}_SL
  set hold [lindex [find_timing_paths -from [get_ports context_tready] -to $end -path_delay min -scene func_fast] 0]
  if {[sta::time_sta_ui [$hold slack]] < 1.4} {
    replace_cell [$gate getName] $master
  } else {
    incr restored
  }
}
puts "gates back to SL behind the ready's delay cells: $restored"

# A register of the ready that still misses setup takes the scan flop with the shortest
# setup time, SDFHx1 in SL, where its own output keeps 20 ps of setup; the smaller cell is
# legalized in place and its nets routed again.
set resized {}
foreach path [find_timing_paths -from [get_ports context_tready] -path_delay max -scene func_slow \
    -group_path_count 400 -slack_max 0.0] {
  set register [[sta::sta_to_db_pin [$path endpoint]] getInst]
  set master [[$register getMaster] getName]
  if {![regexp {^SDFHx[2-4]_ASAP7_75t_} $master] || [$register getName] in $resized} continue
  set out [lindex [find_timing_paths -from [sta::db_to_sta_inst $register] -path_delay max -scene func_slow] 0]
  if {$out ne "" && [sta::time_sta_ui [$out slack]] < 20.0} continue
  lappend resized [$register getName]
}
puts "ready's registers made SDFHx1 in SL: [llength $resized] ($resized)"
if {[llength $resized]} {
  remove_fillers
  global_route -start_incremental
  foreach name $resized {
    set register [$block findInst $name]
    replace_cell $name SDFHx1_ASAP7_75t_SL
    foreach term [$register getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $::env(STAGE_OUT)/drc.rpt
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $::env(STAGE_OUT)/drc.rpt
  check_routed_wires
  extract_and_read
  puts "ready's hold at FF on the routed wires: [format %.1f [ready_hold]] ps"
}
# A ready end that still misses setup behind its own delay cell loses the cell where the
# hold it keeps without it stays at 2 ps or more in every scene, the guard's aim above:
# the cell costs the end about twice at SS what it gives at FF, and the steps after the
# padding (the routed repair, the gates back in SL, the registers in SL) can leave the
# end more hold than the cell was sized for. The cell's delay is its arc's largest at the
# scene's corner.
proc hold_without {end pad} {
  set arc [get_timing_edges -from [get_pins [$pad getName]/A] -to [get_pins [$pad getName]/Y]]
  set fast [expr {max([get_property $arc delay_min_rise], [get_property $arc delay_min_fall])}]
  set slow [expr {max([get_property $arc delay_max_rise], [get_property $arc delay_max_fall])}]
  set left 1e9
  foreach scene {func_fast shift_fast func_slow shift_slow} {
    set path [lindex [find_timing_paths -to $end -path_delay min -scene $scene] 0]
    if {$path eq ""} continue
    set cost [expr {[string match *_fast $scene] ? $fast : $slow}]
    set left [expr {min($left, [sta::time_sta_ui [$path slack]] - $cost)}]
  }
  return $left
}
set trimmed {}
foreach path [find_timing_paths -from [get_ports context_tready] -path_delay max -scene func_slow \
    -group_path_count 400 -slack_max 0.0] {
  set end [$path endpoint]
  set pad [output_driver [[sta::sta_to_db_pin $end] getNet]]
  if {$pad eq "" || ![string match hold_ready* [$pad getName]]} continue
  set left [hold_without $end $pad]
  puts [format "%s: setup %.1f ps at SS behind %s, hold %.1f ps without it" [get_full_name $end] \
    [sta::time_sta_ui [$path slack]] [$pad getName] $left]
  if {$left >= 2.0} { lappend trimmed [$pad getName] }
}
puts "delay cells taken off the ready's ends short of setup: [llength $trimmed] ($trimmed)"
if {[llength $trimmed]} {
  remove_fillers
  global_route -start_incremental
  remove_buffers {*}$trimmed
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $::env(STAGE_OUT)/drc.rpt
  filler_placement $fillers
  global_connect
  check_placement -verbose
  extract_and_read
  puts "ready's hold at FF on the routed wires: [format %.1f [ready_hold]] ps"
}

# last: every cell within reach of a spare group, after all that this stage added and moved
settle_spare_reach 24.0 $route_args $fillers
detailed_route -check_only -output_drc $::env(STAGE_OUT)/drc.rpt
check_routed_wires
extract_and_read

source flow/figures.tcl
report_scene_figures $::env(STAGE_OUT)/timing.rpt
report_checks -from [get_ports context_tready] -path_delay max -digits 1 -scene func_slow > $::env(STAGE_OUT)/ports.rpt
report_checks -from [get_ports context_tready] -path_delay min -digits 1 -scene func_fast >> $::env(STAGE_OUT)/ports.rpt

save_stage 1

source flow/setup.tcl
source flow/scan.tcl
source flow/figures.tcl
source flow/spare_eco.tcl
set clock_tree_built 1
load_stage {func shift} {slow fast}
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set block [ord::get_db_block]
set out $::env(STAGE_OUT)
global_route -start_incremental

# partition columns, west to east
set columns {}
set pin_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xsm_part"} continue
  set term [$inst findITerm record_overflow]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block revb_[$inst getName]_record_overflow]
  }
  lassign [pin_location $term] x y
  dict lappend columns [format %.3f $x] $term
  lappend pin_ys $y
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 3} { error "record_overflow pins stand in [llength $column_xs] columns" }
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set ends {}

# Stage registers, one at each column. The flops hold the true value and give its
# complement, so column k takes NAND(not column k-1, NOR(its two pulses)). The complement
# crosses the 285 um to the next column on buffers: one beside the flop, whose QN is weak,
# and one halfway. Longer segments are faster here, since a BUFx2 at the slow corner costs
# more in its own delay than in its wire. The carry nets run on M6 and M7 at twice the
# spacing: on the lower layers, or at the least spacing, the far end of a 145 um segment
# read up to 334 ps of slew against 320, and the router moved more of the spine's wires.
create_ndr -name revb_carry -spacing {M2:M7 *2}
set carry ""
foreach x $column_xs index {0 1 2} {
  set pulses [lmap term [dict get $columns $x] { $term getNet }]
  if {[llength $pulses] != 2} { error "column $index has [llength $pulses] partitions" }
  set none [eco_gate NOR2x1 $x $spine_y column${index}_none [list A [lindex $pulses 0] B [lindex $pulses 1]]]
  if {$carry eq ""} {
    set data [eco_gate INVx1 $x $spine_y column${index}_d [list A $none]]
  } else {
    set far [eco_repeat $carry $carry_from [list $x $spine_y] 150.0 column${index}_carry]
    foreach net [$block getNets] {
      if {[string match revb_column${index}_carry_* [$net getName]]} {
        assign_ndr -ndr revb_carry -net [$net getName]
        hold_nets_on_layers [list $net] M6-M7
      }
    }
    set data [eco_gate NAND2x1 $x $spine_y column${index}_d [list A $far B $none]]
  }
  set stage [eco_flop $x $spine_y $data overflow_column\[$index\]]
  lappend ends [$stage findITerm D]
  set carry [eco_pin_net $stage QN]
  set carry_from [location $stage]
}
set column_last_n $carry

# The clearing read is the AND of the read strobe and the decode of address 1. Each lost
# bit's data cone takes the two together at one gate: a NAND2 for the keep term, or the
# AND input of an AND-OR gate, as synthesis chose. The pair that every lost bit's cone,
# two levels deep, takes at one gate, the reset aside, is those two nets.
proc input_nets {inst} {
  lsort -unique [lmap term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    $net getName
  }]
}

proc input_pairs {inst depth} {
  set nets [input_nets $inst]
  set pairs {}
  foreach a $nets {
    foreach b $nets {
      if {$a < $b} { lappend pairs [list $a $b] }
    }
  }
  if {$depth > 1} {
    foreach name $nets {
      set driver [[eco_driver [[ord::get_db_block] findNet $name]] getInst]
      if {[[$driver getMaster] isSequential]} continue
      lappend pairs {*}[input_pairs $driver [expr {$depth - 1}]]
    }
  }
  lsort -unique $pairs
}

proc source_cell {net} {
  while 1 {
    set inst [[eco_driver $net] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return $inst }
    set net [eco_pin_net $inst A]
  }
}

set reset_flop [eco_register u_reset.east_reset_n]
set shared {}
set lost_xs {}
set lost_ys {}
foreach bit {0 1 2 3 4 5} {
  set lost [eco_register u_top_registers.lost\[$bit\]]
  lassign [location $lost] x y
  lappend lost_xs $x
  lappend lost_ys $y
  set pairs [input_pairs [[eco_driver [eco_pin_net $lost D]] getInst] 2]
  if {$bit == 0} {
    set shared $pairs
  } else {
    set shared [lmap pair $shared { if {$pair ni $pairs} continue; set pair }]
  }
}
set shared [lmap pair $shared {
  set from_reset 0
  foreach name $pair {
    if {[source_cell [$block findNet $name]] eq $reset_flop} { set from_reset 1 }
  }
  if {$from_reset} continue
  set pair
}]
if {[llength $shared] != 1} { error "the lost bits share [llength $shared] pairs besides the reset: $shared" }
set read_terms [lmap name [lindex $shared 0] { $block findNet $name }]

# Sticky flag: not reset, and flag and not cleared, or column 2. The flag and the status
# bit each take a NAND of the two read nets beside them, so that those nets, which arrive
# late in the cycle, carry little more load.
set flag_x [expr {([tcl::mathfunc::min {*}$lost_xs] + [tcl::mathfunc::max {*}$lost_xs]) / 2}]
set flag_y [expr {([tcl::mathfunc::min {*}$lost_ys] + [tcl::mathfunc::max {*}$lost_ys]) / 2}]
set flag [eco_take SDFHx1_ASAP7_75t_R $flag_x $flag_y]
eco_holds $flag u_top_registers.record_overflow_flag
set flag_n [eco_pin_net $flag QN]
lassign [location $flag] flag_x flag_y
set keep_flag [eco_gate NAND2x1 $flag_x $flag_y flag_keep [list A [lindex $read_terms 0] B [lindex $read_terms 1]]]

# The reset fans out from the flop's QN through buffers and inverters. The flag takes it
# from the net of that tree, with QN's polarity, whose driver stands nearest to it: a load
# on QN itself, far from the flop, slowed the whole tree by about 90 ps at the slow corner.
proc reset_tree {net polarity} {
  set found [list [list $net $polarity]]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} continue
    set next [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
    lappend found {*}[reset_tree [eco_pin_net $inst Y] $next]
  }
  return $found
}
set in_reset ""
set nearest ""
foreach found [reset_tree [eco_pin_net $reset_flop QN] 0] {
  lassign $found net polarity
  if {$polarity} continue
  lassign [location [[eco_driver $net] getInst]] x y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set in_reset $net
  }
}
puts [format "flag reset from %s, %.1f um from the flag" [$in_reset getName] $nearest]
set held [eco_gate NOR2x1 $flag_x $flag_y flag_held [list A $flag_n B $in_reset]]
set arriving [eco_gate NOR2x1 $flag_x $flag_y flag_arriving [list A $column_last_n B $in_reset]]
set next_n [eco_gate AOI22x1 $flag_x $flag_y flag_d_n [list A1 $keep_flag A2 $held B1 $arriving B2 $arriving]]
set next [eco_gate INVx1 $flag_x $flag_y flag_d [list A $next_n]]
eco_move [$flag findITerm D] $next
lappend ends [$flag findITerm D]

# The flag's complement runs east to the egress on repeaters, and the status bit takes it
# from the repeater nearest to its gate, so that the flag's own output drives little wire.
set skid [eco_register u_context_builder.u_egress.skid_data\[19\]]
lassign [location $skid] egress_x egress_y
set flag_east [eco_repeat $flag_n [list $flag_x $flag_y] [list $egress_x $egress_y] 75.0 flag_east]
proc nearest_driven {nets x y} {
  lindex [lsort -real -index 0 [lmap net $nets {
    lassign [location [[eco_driver $net] getInst]] nx ny
    list [expr {hypot($nx - $x, $ny - $y)}] $net
  }]] 0 1
}
set flag_taps [lmap net [$block getNets] {
  if {![string match revb_flag_east_* [$net getName]]} continue
  set net
}]

# TOP_STATUS bit 8: the answer register's bit also takes the flag on the clearing read.
# The flag joins the OR input of its AND-OR gate, away from the late read strobe.
set answer [eco_register u_control_decoder.queue_write_data\[8\]]
set answer_gate [[eco_driver [eco_pin_net $answer D]] getInst]
if {![string match AO21* [[$answer_gate getMaster] getName]]} {
  error "the answer bit comes from [[$answer_gate getMaster] getName]"
}
# The read nets arrive last, so their NAND and the merging gate take the spares nearest
# to the read nets' drivers and the answer bit's gate, which the merging gate drives.
lassign [location $answer_gate] x y
set read_xs [list $x]
set read_ys [list $y]
foreach net $read_terms {
  lassign [location [[eco_driver $net] getInst]] rx ry
  lappend read_xs $rx
  lappend read_ys $ry
}
set rx [expr {[tcl::mathop::+ {*}$read_xs] / [llength $read_xs]}]
set ry [expr {[tcl::mathop::+ {*}$read_ys] / [llength $read_ys]}]
set keep_status [eco_gate NAND2x1 $rx $ry status_keep [list A [lindex $read_terms 0] B [lindex $read_terms 1]]]
set other [eco_pin_net $answer_gate B]
set other_n [eco_gate INVx1 $rx $ry status_other_n [list A $other]]
set merged [eco_gate OAI22x1 $rx $ry status_other \
  [list A1 $other_n A2 $other_n B1 $keep_status B2 [nearest_driven [concat [list $flag_n] $flag_taps] $rx $ry]]]
eco_move [$answer_gate findITerm B] $merged
lappend ends [$answer_gate findITerm B]

# Context beat 2, bit 19: the flag joins the egress data where the builder's own beats
# pass (not from the acknowledgements or the records, header beat 2) and the skid
# register is empty, on its way to the skid and the output register.
set x $egress_x
set y $egress_y
set egress_data [eco_pin_net $skid D]

# The output register's input may reach the egress data through buffers that pad its
# hold. The flag's gates take their place: their delay at the fast corner is about that
# of the buffers, and the slow corner loses one of the two delays, not both. The first
# buffer's input goes to the nearest tie-low net, so that the chain loads the data no more.
proc loads_past_buffers {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_past_buffers [eco_pin_net $inst Y]]
    } else {
      lappend loads $term
    }
  }
  return $loads
}

proc nearest_tie_low {x y} {
  set best ""
  set best_distance 1e9
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_tie_net $net]} continue
    lassign [location [[eco_driver $net] getInst]] tx ty
    set distance [expr {hypot($tx - $x, $ty - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no tie-low net" }
  return $best
}

set egress_loads [loads_past_buffers $egress_data]
set padding [lmap term [$egress_data getITerms] {
  if {![$term isInputSignal] || ![regexp {^BUF} [[[$term getInst] getMaster] getName]]} continue
  set term
}]

# The skid register is clocked early and the output register's input is late, so the
# data's path gains as little as it can: one inverter beside the data's driver, which then
# drives one pin in place of four, and for each register a NAND2 of the complement and the
# flag term's complement on the spares nearest to it, taken before the flag's own gates.
# The NAND2s wait on the complement until the flag term is built.
lassign [location [[eco_driver $egress_data] getInst]] dx dy
set data_n [eco_gate INVx1 $dx $dy egress_bit19_data_n [list A $egress_data]]
set data_gates {}
foreach term $egress_loads {
  lassign [location [$term getInst]] lx ly
  set name egress_bit19_[llength $ends]
  set bit19 [eco_gate NAND2x1 $lx $ly $name [list A $data_n B $data_n]]
  eco_move $term $bit19
  lappend data_gates [[eco_driver $bit19] getInst]
  lappend ends $term
}
foreach term $padding {
  lassign [location [$term getInst]] px py
  eco_move $term [nearest_tie_low $px $py]
}
set from_ack_n [eco_pin_net [eco_register u_context_builder.from_ack] QN]
set from_records_n [eco_pin_net [eco_register u_context_builder.from_records] QN]
set beat0_n [eco_pin_net [eco_register u_context_builder.header_beat\[0\]] QN]
set beat1_n [eco_pin_net [eco_register u_context_builder.header_beat\[1\]] QN]
set skid_empty [eco_pin_net [eco_register u_context_builder.u_egress.skid_valid] QN]
set other_source [eco_gate NAND2x1 $x $y beat_other_source [list A $from_ack_n B $from_records_n]]
set odd_or_held [eco_gate NAND2x1 $x $y beat_odd_or_held [list A $beat0_n B $skid_empty]]
set beat_flag [eco_gate NOR2x1 $x $y beat2_flag [list A $beat1_n B $flag_east]]
set own_even [eco_gate NOR2x1 $x $y beat_own_even [list A $other_source B $odd_or_held]]
set own_flag_n [eco_gate NAND2x1 $x $y beat2_own_flag_n [list A $beat_flag B $own_even]]
foreach gate $data_gates {
  eco_move [$gate findITerm B] $own_flag_n
}
eco_save connect
eco_write_registers $out/registers.txt

# route the changed nets again
eco_unroute $out/nets.rpt
global_route -end_incremental
eco_save global_route
detailed_route {*}$route_args -bridge_antennas -output_drc $out/drc.rpt
check_routed_wires

# timing on the final wires
extract_parasitics
write_spef $out/revb.spef
read_spef $out/revb.spef
report_scene_figures $out/timing.rpt
eco_report $out/ends.rpt [lmap term $ends { sta::db_to_sta_pin $term }]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

save_stage 1

source flow/setup.tcl
source flow/ports.tcl
source flow/scan.tcl
load_stage

# SLVT waits for timing repair after placement
set_dont_use {*_ASAP7_75t_SL}
buffer_logic_inputs

# Each reset pin reaches the first stages of two synchronizers, and sign-off takes a pin
# that drives several cells for one that meets logic, so it gets a buffer too.
set block [ord::get_db_block]
foreach name {core_rst_n sample_rst_n} {
  set buffer [insert_buffer -net [[[$block findBTerm $name] getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
}

global_placement -timing_driven -density 0.6

# The spine register of every partition port stands in the spine at the port's x, so that
# the hop to the partition stays within the port budget. Registers hold there while the
# rest of the top is placed again around them; legalization then spreads them out.
set block [ord::get_db_block]
set spine_y [expr {([[[$block findInst u_part0] getBBox] yMax] + [[[$block findInst u_part3] getBBox] yMin]) / 2}]
set targets {}
foreach index {0 1 2 3 4 5} {
  foreach term [[$block findInst u_part$index] getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$term getMTerm] getName]
    if {[string match scan_* $pin] || $pin eq "core_clk"} continue
    set sta_pin [get_pins u_part$index/$pin]
    if {[$term isInputSignal]} {
      set registers [get_fanin -to $sta_pin -startpoints_only -only_cells]
    } else {
      set registers [get_fanout -from $sta_pin -endpoints_only -only_cells]
    }
    lassign [$term getAvgXY] found x y
    foreach register $registers {
      set inst [sta::sta_to_db_inst $register]
      if {[[$inst getMaster] isBlock]} continue
      dict lappend targets $inst $x
    }
  }
}
dict for {inst xs} $targets {
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation [expr {round($x)}] [expr {$spine_y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus FIRM
}
puts "spine registers placed at their partition ports: [dict size $targets]"
global_placement -incremental -timing_driven -density 0.6
dict for {inst xs} $targets { $inst setPlacementStatus PLACED }


# The second stage of each synchronizer stands beside its first stage, with the inverter
# that the QN output needs between them, and buffers that placement put on that wire go,
# so the metastable stage drives one short wire alone.
set between {}
foreach first [[ord::get_db_block] getInsts] {
  if {![string match *first_stage* [$first getName]]} continue
  lassign [$first getLocation] x y
  set x [expr {$x + [[$first getMaster] getWidth]}]
  foreach inst [synchronizer_path $first] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend between [$inst getName]
      continue
    }
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
if {[llength $between]} { remove_buffers {*}$between }

estimate_parasitics -placement
repair_design

# legal places before stitching and spares, which go by them
detailed_placement

report_design_area
save_stage 1

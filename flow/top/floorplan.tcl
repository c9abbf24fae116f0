source flow/setup.tcl

set_thread_count $::env(THREADS)
read_libraries
read_verilog $::env(STAGE_IN)
link_design $::env(LEVEL)
read_sdc $::env(FLOW_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set partition [[ord::get_db] findMaster xsm_part]
set part_width [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]

# Two rows of three partitions, the north row mirrored so that every pin edge faces the
# spine between the rows. Vertical channels part the columns, and an east strip takes the
# control decoder, the context builder and their pins. The die is 2.4:1, so the strip takes
# the width that the partitions leave. Spine and channels stay under 12 um on the 2.16 um
# and 0.432 um grids that keep every partition on the rows and tracks of the top.
set spine 10.8
set channel 11.664
set margin 2.16
set core_height [expr {2 * $part_height + $spine}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {ceil(2.4 * $die_height / 0.432) * 0.432}]
set core_width [expr {$die_width - 2 * $margin}]
set strip [expr {$core_width - 3 * $part_width - 2 * $channel}]
puts [format "partition %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), east strip %.2f um" \
  $part_width $part_height $die_width $die_height [expr {$die_width / $die_height}] $strip]
if {$strip < 15.0} { error "the east strip is only $strip um wide" }

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions by instance name: u_part0 to u_part2 in the south row, u_part3 to u_part5 above them
set north_y [expr {$margin + $part_height + $spine}]
foreach index {0 1 2 3 4 5} {
  set column [expr {$index % 3}]
  set x [expr {$margin + $column * ($part_width + $channel)}]
  if {$index < 3} {
    place_macro -macro_name u_part$index -location [list $x $margin] -orientation R0 -exact
  } else {
    place_macro -macro_name u_part$index -location [list $x $north_y] -orientation MX -exact
  }
  [$block findInst u_part$index] setPlacementStatus FIRM
}

# rows in the spine, channels and strip; a partition keeps its own cells 2.16 um inside its edge
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

# Pins: each feed's taps on the south edge over its column (feeds k and k + 3 share
# column k), control and context on the east edge at the spine, scan and resets at the
# west end of the spine, and the clocks at the middle of the north edge.
set spine_low [expr {$margin + $part_height}]
set spine_high [expr {$spine_low + $spine}]
foreach column {0 1 2} {
  set x [expr {$margin + $column * ($part_width + $channel)}]
  set names {}
  foreach feed [list $column [expr {$column + 3}]] {
    lappend names tap_valid\[$feed\]
    for {set bit [expr {64 * $feed}]} {$bit < 64 * $feed + 64} {incr bit} { lappend names tap_data\[$bit\] }
  }
  set_io_pin_constraint -pin_names $names -region bottom:[expr {$x + 10}]-[expr {$x + $part_width - 10}]
}
set east_names {}
foreach port [get_ports {control_* context_*}] { lappend east_names [get_name $port] }
set_io_pin_constraint -pin_names $east_names \
  -region right:[expr {$spine_low - 60}]-[expr {$spine_high + 60}]
set west_names {}
foreach port [get_ports {scan_* core_rst_n sample_rst_n}] { lappend west_names [get_name $port] }
set_io_pin_constraint -pin_names $west_names -region left:[expr {$spine_low + 0.5}]-[expr {$spine_high - 0.5}]
# The clocks enter on the north edge over the middle column. core_clk stands straight above
# the middle column's partition clock pins, so that the drop to the root buffer in the
# spine is the only span without a buffer, and the trunk from there reaches the west and
# east columns in equal stages (plan, "Clocks and resets").
set middle_pin_x [microns [lindex [[[$block findInst u_part1] findITerm core_clk] getAvgXY] 1]]
set_io_pin_constraint -pin_names {core_clk sample_clk} \
  -region top:[expr {$middle_pin_x - 6}]-[expr {$middle_pin_x + 6}]
place_pins -hor_layers M6 -ver_layers M7 -min_distance 0.128
place_pin -pin_name core_clk -layer M7 -location [list $middle_pin_x [expr {$die_height - 0.035}]] \
  -pin_size {0.032 0.069} -force_to_die_boundary
place_pin -pin_name sample_clk -layer M7 -location [list [expr {$middle_pin_x - 2.0}] [expr {$die_height - 0.035}]] \
  -pin_size {0.032 0.069} -force_to_die_boundary

# Each column's tap pins then stand evenly over the span of its partitions' sample pins,
# where the tap FIFOs hand their words on. Left to place_pins, columns 1 and 2 packed
# their 130 pins into about 15 um at one end, and the spine above them overflowed.
foreach column {0 1 2} {
  set sample_xs {}
  foreach term [[$block findInst u_part$column] getITerms] {
    if {[string match sample_* [[$term getMTerm] getName]]} { lappend sample_xs [microns [lindex [$term getAvgXY] 1]] }
  }
  set from [tcl::mathfunc::min {*}$sample_xs]
  set to [tcl::mathfunc::max {*}$sample_xs]
  set names {}
  foreach feed [list $column [expr {$column + 3}]] {
    lappend names tap_valid\[$feed\]
    for {set bit [expr {64 * $feed}]} {$bit < 64 * $feed + 64} {incr bit} { lappend names tap_data\[$bit\] }
  }
  set step [expr {($to - $from) / ([llength $names] - 1)}]
  set x $from
  foreach name $names {
    place_pin -pin_name $name -layer M7 -location [list $x 0.035] -pin_size {0.032 0.069} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  puts [format "tap pins of column %d from %.1f to %.1f um" $column $from $to]
}

report_design_area
save_stage 1

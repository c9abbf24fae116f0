source flow/setup.tcl

set_thread_count $::env(THREADS)
read_libraries
read_verilog $::env(STAGE_IN)
link_design $::env(LEVEL)
read_sdc $::env(FLOW_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# areas of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [microns [$scan_master getWidth]] * [microns [$master getHeight]] - $area}]
  }
}

# core size
# Utilization counts cells, taps and macros over the core. The cells grow by the scan swap,
# the spare groups (2%) and placement repair (about 4%), and taps take 0.5% of the core.
set utilization 0.63
set placed_cells [expr {($cell_area + $scan_growth) * 1.06}]
set core_area [expr {($placed_cells + $macro_area) / ($utilization - 0.005)}]
puts [format "cells %.0f um2, scan swap adds %.0f, macros %.0f, core %.0f um2" \
  $cell_area $scan_growth $macro_area $core_area]

# Macro x and y sit on a 0.432 um and 2.16 um grid, which is a whole number of sites,
# rows, M3, M4 and M5 pitches, so every macro pin lands on an M4 track.
set x_grid 0.432
set y_grid 2.16
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
set halo 2.16

# Every fakeram pin is on the left edge in R0. Macros stand in columns along the far (south)
# edge and the side edges, and each pin edge faces a channel. A channel holds the logic of
# the pin rows on both sides: read register, adder or butterfly slice and hold buffers,
# about 1 um2 a bit at 55% density, plus the row halo on each side.
set bit_area 1.0
set channel_density 0.55
proc channel {bits edge} {
  expr {$bits * $::bit_area / ($edge * $::channel_density) + 2 * $::halo}
}

proc macros_of {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

set history [macros_of u_framer fakeram_256x64]
set window [macros_of u_framer fakeram7_256x32]
set delay_lines [concat [macros_of u_fft fakeregfile_128x64] [macros_of u_fft fakeregfile_64x64]]
set spectrum [concat [macros_of u_product fakeram_256x128] [macros_of u_product fakeram7_256x32]]
set banks [macros_of u_accumulator fakeram_256x128]
foreach {name list count} {history $history 6 window $window 1 delay_lines $delay_lines 8 spectrum $spectrum 2 banks $banks 4} {
  if {[llength [set $name]] != $count} { error "expected $count $name macros, found [llength [set $name]]" }
}

# Columns from west to east: a column is a stack of macros with one orientation (MY puts the
# pins on the east side), a channel is the room between two pin edges.
#   framer: history of polarization A on the west edge facing history B, window behind B
#   FFT: delay lines in stacks of two, the 512-sample delay first, facing in pairs
#   product: spectrum store, word bits 127:0 below 159:128
#   accumulator: two facing pairs of banks, the last on the east edge
set columns [list \
  column  [lrange $history 0 2] MY \
  channel [channel [expr {6 * 64 * 0.8}] 126.0] {} \
  column  [lrange $history 3 5] R0 \
  column  $window MY \
  channel [channel [expr {32 + 2 * 64}] 67.2] {} \
  column  [lrange $delay_lines 0 1] R0 \
  column  [lrange $delay_lines 2 3] MY \
  channel [channel [expr {4 * 64}] 67.2] {} \
  column  [lrange $delay_lines 4 5] R0 \
  column  [lrange $delay_lines 6 7] MY \
  channel [channel [expr {2 * 64 + 160}] 84.0] {} \
  column  $spectrum R0 \
  column  [lindex $banks 0] MY \
  channel [channel [expr {2 * 128}] 84.0] {} \
  column  [lindex $banks 1] R0 \
  column  [lindex $banks 2] MY \
  channel [channel [expr {2 * 128}] 84.0] {} \
  column  [lindex $banks 3] R0]

set row_width 0.0
set channel_count 0
foreach {kind item orient} $columns {
  if {$kind eq "channel"} {
    set row_width [expr {$row_width + $item}]
    incr channel_count
  } else {
    set width [microns [[[$block findInst [lindex $item 0]] getMaster] getWidth]]
    set row_width [expr {$row_width + $width + $x_grid}]
  }
}

# The core keeps the planned 147:231 shape unless the macro row needs more width. The
# tallest stack (three history banks) and a pin-side strip of logic bound the height.
set aspect [expr {147.0 / 231.0}]
set core_width [snap [expr {max(sqrt($core_area / $aspect), $row_width)}] $x_grid]
set core_height [snap [expr {max($core_area / $core_width, 3 * 43.2 + 17.0)}] $y_grid]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "macro row %.1f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $row_width $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro placement, the room left over shared among the channels
set spare_room [expr {($core_width - $row_width) / $channel_count}]
set x $margin
foreach {kind item orient} $columns {
  if {$kind eq "channel"} {
    set x [expr {$x + $item + $spare_room}]
    continue
  }
  set x [snap $x $x_grid]
  # An R0 column stands half an M5 pitch east of the grid, so that its pin column lies
  # between two M5 tracks as it does in MY. On a track, the router dropped vias onto the
  # register files' 0.144 um pin pitch and left about 1,100 spacing faults there.
  set pin_x [expr {$orient eq "R0" ? $x + 0.024 : $x}]
  set y $margin
  set width 0.0
  foreach name $item {
    set master [[$block findInst $name] getMaster]
    place_macro -macro_name $name -location [list $pin_x $y] -orientation $orient -exact
    puts [format "  %-48s %-20s %s %8.3f %8.3f" $name [$master getName] $orient $pin_x $y]
    set y [snap [expr {$y + [microns [$master getHeight]]}] $y_grid]
    set width [expr {max($width, [microns [$master getWidth]])}]
  }
  set x [expr {$x + $width}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# taps and rows around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pins on the north edge, which faces the spine. Each interface sits over the unit that
# serves it: samples over the framer, records over the accumulator and CFAR. The scan
# ports stay at the west end, since the top's chains run from partition to partition there.
set pin_edge [list \
  {scan_in* scan_out* scan_en}                          0.01 0.05 \
  {core_rst_n sample_valid sample_restart sample_data*} 0.06 0.30 \
  {config_*}                                            0.32 0.58 \
  {core_clk}                                            0.59 0.60 \
  {record_*}                                            0.62 0.96]
foreach {pins from to} $pin_edge {
  set names {}
  foreach port [get_ports $pins] { lappend names [get_name $port] }
  set_io_pin_constraint -pin_names $names \
    -region top:[expr {$from * $die_width}]-[expr {$to * $die_width}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

report_design_area
save_stage 1

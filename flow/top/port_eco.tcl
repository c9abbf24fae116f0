source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
set clock_tree_built 1
load_stage {func shift} {slow fast}
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
remove_fillers

# The port budgets' reference register is the one nearest the mean clock arrival when the
# SDC is read. Read again on extracted wires, the choice follows them, as sign-off's does.
extract_parasitics
write_spef $::env(STAGE_OUT)/port_eco.spef
read_spef $::env(STAGE_OUT)/port_eco.spef
foreach mode {func shift} { read_mode $mode $mode }

# Hold on paths from input ports. Their budgets run from 0 to 440 ps (context_tready)
# against the mean clock arrival. The 5% on-chip variation of the clock over its 500 ps of
# insertion, which no common-path credit offsets at a port, leaves no window there that
# meets setup at the slow corner and hold at the fast one (plan, "Port budgets"). A hold
# miss fails at any clock, so those ends are padded until they meet hold, even where setup
# then misses; that miss stands in the open items with its figure. Only ends that miss
# are padded.
proc port_hold_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 400 -slack_max 0] {
    if {[[$path startpoint] is_top_level_port]} { lappend ends [get_full_name [$path endpoint]] }
  }
  return $ends
}
global_route -start_incremental

# Hold cells that earlier stages put in front of single registers on the ready's paths
# come out first, so that the repair below pads those ends once, to its margin. Run 32
# kept 24 ps of hold at FF behind two such cells and 28 ps on the port's own wire, and
# missed setup by 87 ps.
set block [ord::get_db_block]
set trimmed {}
foreach path [find_timing_paths -from [get_ports context_tready] -path_delay max -group_path_count 400 -slack_max 0] {
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {![string match hold* $name] || $name in $trimmed} continue
    set output [[$block findInst $name] findITerm Y]
    if {[llength [[$output getNet] getITerms]] != 2} continue
    lappend trimmed $name
  }
}
puts "hold cells taken off the ready's single ends: [llength $trimmed]"
if {[llength $trimmed]} { remove_buffers {*}$trimmed }

# Hold on the ready's stem made of wire. Between the port buffer and the first gate of the
# fan-out, one SLVT BUFx12f stands north along the east strip, so that the stem runs out
# and back. Wire delay is the same at every corner (one set of extraction rules), so this
# delay gives about 0.52 ps at FF for each ps it costs at SS, where the repair's hold cells
# give 0.385 (plan, "Port budgets"). The detour starts 45 um out, short of what hold needs,
# so that the repairs below size the fan-out behind a short stem; on the routed wires the
# guard at the end of the stage then moves it out until the ready's ends meet hold. On run
# 37's routed top, with the guard aiming at 1.5 ps, that took setup at SS from -54.8 to
# -35.5 ps with hold at +1.6 ps at FF (sign-off: -33.3 and +0.3 ps); started at 60 um with
# no move, -38.1 and +0.8 ps (sign-off: -38.1 and +0.9 ps); a BUFx24 in its place gave less
# (runs/top_clock.rst, run 41). The cell and both wires are kept from the repairs, which
# would otherwise take the detour out for setup.
set detour_north 45.0
set detour_cell BUFx12f_ASAP7_75t_SL
proc stem_detour {} {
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
  set detour [insert_buffer -load_pins $loads -buffer_cell $::detour_cell \
    -location [list [expr {$x - 3.0}] [expr {$y + $::detour_north}]] -buffer_name stem_detour -net_name stem_detour]
  set detour [$block findInst [get_full_name $detour]]
  $detour setDoNotTouch 1
  set_dont_touch [list [$stem getName] [[[$detour findITerm Y] getNet] getName]]
  return $detour
}
set detour [stem_detour]
puts "stem detour: [$detour getName] at [location $detour]"

set ends [port_hold_ends]
puts "hold ends from input ports: [llength $ends]"
if {[llength $ends]} {
  repair_timing -hold -hold_margin 3 -allow_setup_violations -hold_missed_only
}
puts "hold ends from input ports after repair: [llength [port_hold_ends]]"

# the ready's fan-out behind the padding is sized again for setup, hold kept at its margin
repair_timing -setup -setup_margin 0 -hold_margin 3

# Other input ports keep 5 ps of setup over the gap to sign-off: on such an end that keeps
# 20 ps of hold in every scene, the first hold cell comes out. The repair above left
# scan_in[8] at +0.2 ps behind a hold cell with 149 ps of hold at SS, and sign-off read
# -0.8 ps there (run 36).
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

# Slew at the tap inputs. Each tap input crosses its partition to the tap FIFO in the
# spine, about 180 um, and only the budgets' BUFx4 drives it, since no cell fits beside a
# pin over a partition. At the least spacing one such wire read 46 fF and 320.2 ps of slew
# at sign-off against the limit of 320 ps. These nets are routed again at twice the
# spacing, which lowers their coupling to their neighbours.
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
# Spare groups sized at the spares stage held 2.1% of the placed cells; the clock trees,
# hold repair and the ECOs then add about 17% to the top's cells, which left the spares at
# 1.86% of the routed cells. Each group takes one more set of gates beside it, inputs on
# the group's tie-low net, so that the spares hold over 2% of the cells at the end.
set added 0
foreach low [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_tielo$} [$low getName] -> prefix]} continue
  lassign [location $low] x y
  set low_net [[$low findITerm L] getNet]
  foreach gate $spare_gates {
    set kind [string tolower [lindex [split $gate _] 0]]
    set inst [place_spare ${prefix}_${kind}_eco $gate $x $y]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { $term connect $low_net }
    }
    $inst setDoNotTouch 1
    incr added
  }
}
puts "spare gates added to the groups: $added"
global_connect

detailed_placement
global_route -end_incremental
detailed_route {*}$route_args -output_drc $::env(STAGE_OUT)/drc.rpt

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(STAGE_OUT)/drc.rpt
check_wiring

# figures on the final wires, with the reference register chosen on them
proc extract_and_read {} {
  extract_parasitics
  write_spef $::env(STAGE_OUT)/port_eco.spef
  read_spef $::env(STAGE_OUT)/port_eco.spef
  foreach mode {func shift} { read_mode $mode $mode }
}
extract_and_read

# On the routed wires the ready's ends keep at least 2 ps of hold at FF. Sign-off read the
# ready's hold 0.1 ps above this stage's figure with the detour at 60 um and 1.3 ps below it
# at 45 um moved out twice (run 41), so the stage keeps that much in hand. Short of it, the
# detour goes further north by the shortfall at about 0.35 ps of hold per um (run 41, 45 to
# 80 um), aiming at 3 ps, and only its two nets are routed again; after two such steps the
# hold repair pads what is left.
proc ready_hold {} {
  set path [lindex [find_timing_paths -from [get_ports context_tready] -path_delay min -scene func_fast] 0]
  sta::time_sta_ui [$path slack]
}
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
for {set step 0} {[set hold [ready_hold]] < 2.0} {incr step} {
  puts "ready's hold at FF on the routed wires: [format %.1f $hold] ps"
  remove_fillers
  if {$step < 2} {
    lassign [location $detour] x y
    set y [expr {$y + (3.0 - $hold) / 0.35}]
    $detour setLocation [dbu $x] [dbu $y]
    detailed_placement
    puts "stem detour moved to [location $detour]"
    route_again [list [[$detour findITerm A] getNet] [[$detour findITerm Y] getNet]]
  } else {
    global_route -start_incremental
    repair_timing -hold -hold_margin 3 -allow_setup_violations -hold_missed_only
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $::env(STAGE_OUT)/drc.rpt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -check_only -output_drc $::env(STAGE_OUT)/drc.rpt
  check_wiring
  extract_and_read
  if {$step == 2} break
}
puts "ready's hold at FF on the routed wires: [format %.1f [ready_hold]] ps"
source flow/figures.tcl
report_scene_figures $::env(STAGE_OUT)/timing.rpt
report_checks -from [get_ports context_tready] -path_delay max -digits 1 -scene func_slow > $::env(STAGE_OUT)/ports.rpt
report_checks -from [get_ports context_tready] -path_delay min -digits 1 -scene func_fast >> $::env(STAGE_OUT)/ports.rpt

save_stage 1

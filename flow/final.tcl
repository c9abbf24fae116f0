source flow/setup.tcl
source flow/figures.tcl
set clock_tree_built 1
load_stage {func shift} {slow fast}
set out $::env(STAGE_OUT)
set name $out/$::env(LEVEL)

# layout and netlist before extraction, which drops the router's patches
write_db $name.odb
write_def $name.def
write_verilog $name.v
write_verilog -include_pwr_gnd $name.pg.v
detailed_route -check_only -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna.rpt
check_routed_wires

use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $name.spef
read_spef $name.spef
# The port budgets' reference register is the one nearest the mean clock arrival when the
# SDC is read. Read again on the extracted wires, the choice follows them, as sign-off's
# does: on run 41's top, the choice made before extraction read the ready's hold 3 ps worse.
foreach mode {func shift} { read_mode $mode $mode }

report_scene_figures $out/timing.rpt
report_clock_figures $out/clock.rpt {func_slow func_fast}
report_layout_figures $out/cells.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_sdc -mode func $out/$::env(LEVEL).func.sdc
write_sdc -mode shift $out/$::env(LEVEL).shift.sdc

# The partition routes its signals up to M5 and keeps M6 for its supply straps. Its view
# covers M1 to M5 whole but M6 only over the straps, so the top can route across the
# partitions on M6, where the 10.8 um spine alone has too few horizontal tracks.
if {$::env(LEVEL) eq "xsm_part"} {
  write_abstract_lef -bloat_occupied_layers $name.lef
  set layer [[ord::get_db_tech] findLayer M6]
  set clearance [microns [$layer getSpacing]]
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} continue
        lappend straps [format "     RECT  %.4f %.4f %.4f %.4f ;" \
          [microns [$box xMin]] [expr {[microns [$box yMin]] - $clearance}] \
          [microns [$box xMax]] [expr {[microns [$box yMax]] + $clearance}]]
      }
    }
  }
  set file [open $name.lef]
  set text [read $file]
  close $file
  if {![regsub {(\n    LAYER M6 ;\n)     RECT [^\n]*\n} $text "\\1[join $straps \n]\n" text]} {
    error "no M6 cover in $name.lef"
  }
  set file [open $name.lef w]
  puts -nonewline $file $text
  close $file
}

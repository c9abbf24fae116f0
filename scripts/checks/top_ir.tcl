# Static drop of one supply net of the routed top, fed at the bumps' points, with each
# partition drawing the power of its own sign-off run. The analysis takes each partition's
# current at one node of each supply pin, the one nearest the partition's centre. The
# partition's own metal, which its own analysis covers, is taken as ideal here
# (CHECK_PIN_SCALE scales its supply pin layer), so that the figure is the top grid's.
#
# environment: CHECK_LEFS CHECK_DEF CHECK_NET CHECK_SOURCES (Tcl file setting sources, a
# list of {layer x y}) CHECK_PART_WATTS CHECK_TOP_WATTS CHECK_PIN_LAYER CHECK_PIN_SCALE CHECK_VOLTS
# CHECK_REPORT PLATFORM_DIR

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(CHECK_SOURCES)

# Layer resistances: the platform's per-length figures (its setRC.tcl) at each layer's own
# width, as a resistance per square, and M8 and M9, which the platform leaves out, at the
# figures that its extraction rules give them. Vias: the platform's figure for one cut.
foreach {layer kohm} {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
                      M6 1.18619E-02 M7 1.25311E-02 M8 8.4e-3 M9 8.9e-3} {
  set tl [$tech findLayer $layer]
  set square [expr {$kohm * 1000.0 * [$tl getWidth] / [$tech getDbUnitsPerMicron]}]
  if {$layer eq $::env(CHECK_PIN_LAYER)} { set square [expr {$square * $::env(CHECK_PIN_SCALE)}] }
  $tl setResistance $square
}
foreach {via kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03
                    V7 8.20E-03 V8 6.30E-03} {
  [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
}

set_pdnsim_net_voltage -net VDD -voltage $::env(CHECK_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xsm_part"} continue
  psm::set_inst_power $inst [sta::cmd_scene] $::env(CHECK_PART_WATTS)
  incr partitions
}
if {$partitions != 6} { error "expected 6 partitions, found $partitions" }

# The top's own cells share the rest of the top's power in proportion to their area.
set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend cells $inst $cell_area
  set area [expr {$area + $cell_area}]
}
foreach {inst cell_area} $cells {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(CHECK_TOP_WATTS) * $cell_area / $area}]
}

# The net is fed at the bump points alone: its pins become wires, and the points its pin.
set net [$block findNet $::env(CHECK_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { error "net $::env(CHECK_NET) has no pin" }
set pin [odb::dbBPin_create $port]
set unit [$tech getDbUnitsPerMicron]
# each point is a square of the straps' 1.6 um width
set half [expr {round(0.8 * $unit)}]
foreach point $sources {
  lassign $point layer x y
  set x [expr {round($x * $unit)}]
  set y [expr {round($y * $unit)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

with_output_to_variable text { analyze_power_grid -net $::env(CHECK_NET) }
puts $text
if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> drop]} { error "no drop in the report" }
set out [open $::env(CHECK_REPORT) w]
puts $out [format "%s %.4f" $::env(CHECK_NET) [expr {100.0 * $drop / $::env(CHECK_VOLTS)}]]
close $out

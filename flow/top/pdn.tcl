source flow/setup.tcl
load_stage

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails under the rows, M7 straps across the die that join the spine, the channels
# and the partitions' M6 pins, and an M8 and M9 mesh under the bumps. M8 and M9 carry
# supplies alone, so their straps stand at the M7 pitch: at 17.5 um the six partitions'
# current dropped the partitions' supply by 5.8%. Wider straps break the deck's 2 um limit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# V6 and V8 cuts keep the deck's spacing only at these pitches; at the default the stacks
# from the rails to M7 left 70,000 V6 spacing markers in the spine
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps of their own, placed relative to each instance, so that all six meet
# the top alike. A VDD and VSS pair straddles each partition's centre line, where the current
# of each M6 pin is taken up, and vias stand at every crossing with the pins. At the die's
# pitch the straps fell at a different offset over each column, and the current of the middle
# columns ran up to 2.7 um along the pins to the nearest stack.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells xsm_part \
  -orient {R0 MX} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# each partition's centre line lies between a VSS and a VDD strap of its own grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xsm_part"} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set sides {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
        if {[$shape yMin] >= [$box yMax] || [$shape yMax] <= [$box yMin]} continue
        if {[$shape xMax] <= $centre && $centre - [$shape xMax] < [dbu 0.5]} { dict set sides $net left }
        if {[$shape xMin] >= $centre && [$shape xMin] - $centre < [dbu 0.5]} { dict set sides $net right }
      }
    }
  }
  if {[dict size $sides] != 2 || [dict get $sides VDD] eq [dict get $sides VSS]} {
    error "[$inst getName]: no VDD and VSS strap pair across the centre line ($sides)"
  }
  puts "[$inst getName]: centre [microns $centre] um between straps ($sides)"
}

save_stage

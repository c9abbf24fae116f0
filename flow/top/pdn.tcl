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

# partitions: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells xsm_part \
  -orient {R0 MX} -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

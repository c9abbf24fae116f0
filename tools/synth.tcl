# environment: SYNTH_TOP SYNTH_SOURCES SYNTH_LIBS SYNTH_LEFS SYNTH_SDC SYNTH_DONT_USE
#              SYNTH_KEEP SYNTH_BLACKBOX SYNTH_OUT THREADS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries, standard cells first since the first sets the time unit
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech [lindex $::env(SYNTH_LEFS) 0]
foreach lef [lrange $::env(SYNTH_LEFS) 1 end] { read_lef -library $lef }
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers stay as the RTL names them, so the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_KEEP) ne ""} { set_keep_hierarchy {*}$::env(SYNTH_KEEP) }

set blackboxes {}
foreach box $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $box }
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates of the RTL stay, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -effort medium
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v

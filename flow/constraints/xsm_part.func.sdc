# times in ps, loads in fF
set core_period 678

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# scan_en is 0 in functional operation, which selects the D input of every scan flop and leaves clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM and register file macros have typical views only, so they get 10%
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# drivers and loads
if {![info exists skip_driving_cell] || !$skip_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
# outputs reach spine registers through the partition's edge with a sharp edge
set_max_transition 80 [all_outputs]

# spine ports
# each port is one register hop to the spine, so it gets 30% of the period from the mean clock arrival
source /opt/signoff/sdc.tcl
set port_budget [expr {0.30 * $core_period}]
set outside [at_mean_arrival core_clk]
set spine_inputs [get_ports {core_rst_n sample_* config_valid config_write config_address* config_write_data* record_ready scan_in*}]
set spine_outputs [get_ports {config_read_data* config_read_valid record_valid record_data* record_overflow scan_out*}]
set_input_delay {*}$outside -max $port_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $port_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# times in ps, loads in fF
set shift_period 5000

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# scan_en is 1 while the chains shift, which selects the SI input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# ports
source /opt/signoff/sdc.tcl
set port_budget [expr {0.40 * $shift_period}]
set outside [at_mean_arrival core_clk]
set clocked_inputs [get_ports {core_rst_n sample_* config_valid config_write config_address* config_write_data* record_ready scan_in*}]
set clocked_outputs [get_ports {config_read_data* config_read_valid record_valid record_data* record_overflow scan_out*}]
set_input_delay {*}$outside -max $port_budget $clocked_inputs
set_input_delay {*}$outside -min 0 $clocked_inputs
set_output_delay {*}$outside -max $port_budget $clocked_outputs
set_output_delay {*}$outside -min 0 $clocked_outputs

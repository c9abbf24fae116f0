# times in ps, loads in fF
set shift_period 5000

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name sample_clk -period $shift_period [get_ports sample_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk sample_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk sample_clk}]

# mode
# scan_en is 1 while the chains shift, which selects the SI input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
if {![info exists skip_driving_cell] || !$skip_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ports, 40% of the shift period on their own clock
source /opt/signoff/sdc.tcl
set port_budget [expr {0.40 * $shift_period}]
set core_outside [at_mean_arrival core_clk]
set sample_outside [at_mean_arrival sample_clk]
set core_inputs [get_ports {control_tdata* control_tkeep* control_tlast control_tvalid context_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {control_tready context_tdata* context_tkeep* context_tlast context_tvalid
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set sample_inputs [get_ports {tap_data* tap_valid* scan_in[9]}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$sample_outside -max $port_budget $sample_inputs
set_input_delay {*}$sample_outside -min 0 $sample_inputs
set_output_delay {*}$sample_outside -max $port_budget [get_ports {scan_out[9]}]
set_output_delay {*}$sample_outside -min 0 [get_ports {scan_out[9]}]

# crossings
# The clocks are asynchronous and no chain mixes them. The tap FIFO crossings are bounded to
# one shift period here.
set_max_delay -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk] $shift_period
# hold does not apply across asynchronous clocks, the synchronizers take the metastable sample
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# reset pins
# The input delay gives the asynchronous pins an arrival to start from, the bound below
# replaces the clock relation. It counts from the clock's edge, not from a register of the
# tree, because the bound ignores clock latency and covers the pin's own wire alone.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n sample_rst_n}]
# both resets are asynchronous and enter two-stage synchronizers in each domain
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n}] $shift_period
# hold does not apply to an asynchronous pin, the synchronizer takes the metastable sample
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n}]

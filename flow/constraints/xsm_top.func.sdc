# times in ps, loads in fF
set core_period 678
set sample_period 2712

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk sample_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk sample_clk}]

# mode
# scan_en is 0 in functional operation, which selects the D input of every scan flop and leaves clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl

# sample_clk: tap ports
set sample_outside [at_mean_arrival sample_clk]
set_input_delay {*}$sample_outside -max 1220 [get_ports {tap_data* tap_valid*}]
set_input_delay {*}$sample_outside -min 0 [get_ports {tap_data* tap_valid*}]

# core_clk: control ingress and context egress
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 270 [get_ports {control_tdata* control_tkeep* control_tlast control_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {control_tdata* control_tkeep* control_tlast control_tvalid}]
set_output_delay {*}$core_outside -max 270 [get_ports control_tready]
set_output_delay {*}$core_outside -min 0 [get_ports control_tready]
set_input_delay {*}$core_outside -max 440 [get_ports context_tready]
set_input_delay {*}$core_outside -min 0 [get_ports context_tready]
set_output_delay {*}$core_outside -max 440 [get_ports {context_tdata* context_tkeep* context_tlast context_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {context_tdata* context_tkeep* context_tlast context_tvalid}]

# scan ports, timed as in shift at 40% of their clock's period: chains 0 to 8 on core_clk, chain 9 on sample_clk
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan
set_input_delay {*}$core_outside -min 0 $core_scan
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$sample_outside -max [expr {0.40 * $sample_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$sample_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$sample_outside -max [expr {0.40 * $sample_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$sample_outside -min 0 [get_ports {scan_out[9]}]

# crossings
# The clocks are asynchronous. Every path between them is a tap FIFO crossing (entry read,
# Gray pointers into two-stage synchronizers, loss flag), so each is bounded to one core
# period, which keeps the skew between pointer bits under a cycle of either side.
set_max_delay -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk] $core_period
# hold does not apply across asynchronous clocks, the synchronizers take the metastable sample
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# reset pins
# The input delay gives the asynchronous pins an arrival to start from, the bound below
# replaces the clock relation. It counts from the clock's edge, not from a register of the
# tree, because the bound ignores clock latency and covers the pin's own wire alone.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n sample_rst_n}]
# Both resets are asynchronous and enter two-stage synchronizers in each domain, so the pin
# to first stage path is bounded to one core period instead of a port budget.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n}] $core_period
# hold does not apply to an asynchronous pin, the synchronizer takes the metastable sample
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n}]

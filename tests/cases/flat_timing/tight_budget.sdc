# Read after the top's func SDC. control_tvalid gets 650 ps of input delay in place of 270,
# which leaves 28 ps of the period for the path inside, so its setup must fail.
set_input_delay {*}[at_mean_arrival core_clk] -max 650 [get_ports control_tvalid]

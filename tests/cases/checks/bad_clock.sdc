create_clock -name core_clk -period 678 [get_ports core_clk]

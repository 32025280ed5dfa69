create_clock -name clk -period 9.708 [get_ports core_clock]

create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name bclk -period 20.0 [get_ports bclk]
create_clock -name sclk -period 100.0 [get_ports spi_sclk]

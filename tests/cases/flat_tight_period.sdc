# Core clock tightened to 790 ps

create_clock -name clk -period 790 [get_ports clk]

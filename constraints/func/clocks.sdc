# Functional clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

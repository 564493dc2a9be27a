# Crossings between the core and register clocks

# Bound paths from the core clock to the register clock to one core clock period without clock latency.
# Each crossing enters a synchronizer or is a word held stable while a synchronized qualifier passes.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Bound paths from the register clock to the core clock in the same way
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Drop hold checks from the core clock to the register clock, since the two clocks have no fixed phase
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Drop hold checks from the register clock to the core clock, since the two clocks have no fixed phase
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Sensillum-WGD sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 1.2
fakeram_256x64 = 3.5
fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 1.111

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Functional port budgets, against the mean clock arrival
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["launch_*", "cmp*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Drivers and loads of the remaining ports (clocks, resets, test)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Bench figures: sustained rate and latency bounds
[[goal]]
figure = "bench_launch_rate"
min = 1.0

[[goal]]
figure = "bench_max_packet_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_free_latency_cycles"
max = 5

# Outline at RTL freeze: 270.00 x 170.37 um die, from the synthesized netlist at 53% utilization and aspect 1.6
[[goal]]
figure = "die_area_um2"
min = 45540
max = 46000

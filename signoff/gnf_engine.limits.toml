# GNF engine: the specification's limits for the flat hard macro
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

# compute clock, 1.002 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.998
uncertainty_ns = [0.008, 0.030]

# fabric clock, asynchronous to the compute clock
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# stub streams from the adjoining deserializers
[[timing.port]]
name = ["stub_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# candidate streams to the merge sorter across the die
[[timing.port]]
name = ["candidate*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop is judged at the slow corner, with fixed SRAM power
[power]
mode = "func"
corner = "SS"
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_128x64 = 2.0, fakeram7_256x32 = 1.5 }

# one event every 350 cycles
[[goal]]
figure = "bench_max_interval_cycles"
max = 350

# last stub to last candidate
[[goal]]
figure = "bench_max_latency_cycles"
max = 400

# outline fixed at RTL freeze: die 229.500 x 114.750 um
[[goal]]
figure = "die_area_um2"
max = 26335.2

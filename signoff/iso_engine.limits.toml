# Isolation engine limits

kind = "block"
kit = "asap7"

# Ceiling at twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3.0

# Core clock, 1.0 GHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Tower input, west edge, link deserializer alongside
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"

# Candidate output, east edge, sorter across the die
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates for IR drop
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 2.0

# One event every 250 cycles
[[goal]]
figure = "bench_event_cycles"
max = 250

# Seed latency, identical for every seed
[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline fixed at RTL freeze: 182.736 x 156.87 um die at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28666

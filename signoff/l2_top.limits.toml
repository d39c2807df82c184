# Niter-L2 top level: the specification's limits
kind = "block"
kit = "asap7"
# Planned size of the top's own logic: 57,000 cells with the 8x4 response crossbar and the
# credit buffers that the strip's latency needs, taken twice, because synthesis settings alone
# move the count by half
cells = 114000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.888

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.025]

# APB clock, functional, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Requester ports: the cluster interconnect adjoins
[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Memory-side channel: its agent is across the die
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
load_ff = 10.0

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained workload: four requests a cycle across slices
[[goal]]
figure = "bench_requests_per_cycle"
min = 3.96

# Load hit without contention: within 9 cycles of the requester port
[[goal]]
figure = "bench_max_load_hit_cycles"
max = 9

# Sustained loads alone, addresses spread over the slices: four requests a cycle
[[goal]]
figure = "bench_requests_per_cycle_loads"
min = 3.96

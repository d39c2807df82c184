# Niter-L2 slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_256x32 = 2.0
fakeram7_64x28 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Outline from the 50% utilization start: 177.93 x 140.94 um
[[goal]]
figure = "die_area_um2"
max = 25080

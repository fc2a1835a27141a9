# smx_tile: the specification's limits for one tile partition

kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 69.444 x 98.28 um, the synthesized area at 68%
# utilization after growth from scan, clock tree and repair.
[[goal]]
figure = "die_area_um2"
max = 6825

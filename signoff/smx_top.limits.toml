# smx_top: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.7

[timing]
max_delay_ns = 0.847

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["s_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["a_*", "st_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0

[[goal]]
figure = "bench_block_cycles"
max = 64

# Outline at RTL freeze: a 522.72 um square bounding box with its
# north-east quarter cut out, derived from the synthesized tile and RAM
# sizes with tiles at 68% utilization and channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 273240

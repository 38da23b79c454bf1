# PRIMULA-CDE on the compact outline. The same block and 1.0 GHz grade as primula_cde.limits.toml,
# on a 2:1 die of at most 32,400 um2, 20% less than the outline of primula_cde.limits.toml.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 2.5 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.port]]
name = ["tap_*", "freeze"]
modes = ["func", "shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["irq"]
modes = ["func", "shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_frame_interval_cycles"
max = 256

# The compact outline: a 2:1 die of at most 32,400 um2.
[[goal]]
figure = "die_area_um2"
max = 32400

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# The block's power budget at TT on the workload, at 1.0 GHz.
[[goal]]
figure = "power_mw"
max = 46.0

# PRIMULA-CDE for a 4,096-point FFT equalizer at 1.0 GHz: frames of 512 beats, windows of up to
# 512 bins on eight fakeram7_256x256 SRAMs, the same ports, clocks and port budgets as
# primula_cde.limits.toml. Every second frame is averaged, as in the block.
kind = "block"
kit = "asap7"
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 2.5 }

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
max = 1024

# Outline fixed at the derivative's RTL freeze: a 2:1 die for 54% starting utilization of its
# frozen netlist (345.06 x 172.53 um).
[[goal]]
figure = "die_area_um2"
max = 59600

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# The block's power budget at TT on the workload, at 1.0 GHz.
[[goal]]
figure = "power_mw"
max = 46.0

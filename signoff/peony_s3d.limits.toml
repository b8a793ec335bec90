kind = "block"
kit = "asap7"

# Twice the planned 50,000 instances, since synthesis settings alone move
# the count by half.
cells = 100000

[limits]
# 3% per rail at 1.25 times the sustained workload's power. Static drop is
# linear in current, so the limit at the workload's own power is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "pclk"
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# PORTS
# Video from the adjacent decoder, west edge.
[[timing.port]]
name = "vin_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Plane DMA from across the die, north edge.
[[timing.port]]
name = "dma_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Display write-back, east edge. Its ready comes from outside the adjacent
# blocks, so it takes the larger of the two stated input budgets.
[[timing.port]]
name = "wb_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register ring, south edge, on ring_clk.
[[timing.port]]
name = "ring_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS
# One pixel per eye per cycle, sustained over the workload's full-size lines.
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.99

# Video in to packed out, the display pipeline's fixed line offset.
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# Outline at RTL freeze: the die that 47% utilisation of the area left by
# the macros, their halos and the keep-out gave (249.9 x 202.0 um).
[[goal]]
figure = "die_area_um2"
max = 50480

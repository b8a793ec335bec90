include = "signoff/peony_s3d.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/peony_s3d.v"
def = "build/flow/final/peony_s3d.def"
gds = "build/flow/final/peony_s3d.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# PORTS
# Clocks and resets take the locked driver; shift-mode ports of the test
# controller get a budget of 40% of the 5 ns shift period each way.
[[timing.port]]
name = "pclk"
modes = ["func", "capture"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
modes = ["func", "capture"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_phase*"
modes = ["shift"]
output_ns = [0.0, 0.5]
load_ff = 5.0

# In func and capture the scan ports take the DMA budgets against pclk
# (specification, Timing budgets).
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.410]
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS
# Each reset goes through its own two-flop synchroniser in func mode.
[[crossing]]
scheme = "reset"
from = ["prst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, synchronised on assertion and release in their own domain"

# Test modes bypass the synchronisers so the tester drives the resets.
[[crossing]]
scheme = "other"
from = ["prst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers; the tester holds the resets steady around capture"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "change only while every clock is stopped low"

# Four-phase handshakes between ring_clk and pclk.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_req", "u_config.write_ack", "u_config.status_req", "u_ring.status_ack"]
reason = "request and acknowledge of the configuration and status handshakes"

# The ring reset clears the pclk side of both handshakes through a
# synchroniser of its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rst_sync.u_stage1"]
modes = ["func"]
reason = "ring domain reset into the pclk side of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_address", "u_ring.write_data", "u_ring.write_colour", "u_config.status_word"]
reason = "held data, steady from the request until the acknowledge, taken under the synchronised request"

# POWER
# SRAM remainders over the workload's own accesses (specification, Power grid and IR drop).
[power]
# Feed points on M9 under each bump, written by make bump-points from the routed layout.
sources.VDD = [["M9", 20.160, 17.980], ["M9", 20.160, 21.980], ["M9", 20.160, 25.980], ["M9", 20.160, 29.980], ["M9", 20.160, 33.980], ["M9", 26.560, 17.980], ["M9", 26.560, 21.980], ["M9", 26.560, 25.980], ["M9", 26.560, 29.980], ["M9", 26.560, 33.980], ["M9", 20.160, 117.980], ["M9", 20.160, 121.980], ["M9", 20.160, 125.980], ["M9", 20.160, 129.980], ["M9", 20.160, 133.980], ["M9", 26.560, 117.980], ["M9", 26.560, 121.980], ["M9", 26.560, 125.980], ["M9", 26.560, 129.980], ["M9", 26.560, 133.980], ["M9", 71.360, 67.980], ["M9", 71.360, 71.980], ["M9", 71.360, 75.980], ["M9", 71.360, 79.980], ["M9", 71.360, 83.980], ["M9", 77.760, 67.980], ["M9", 77.760, 71.980], ["M9", 77.760, 75.980], ["M9", 77.760, 79.980], ["M9", 77.760, 83.980], ["M9", 71.360, 167.980], ["M9", 71.360, 171.980], ["M9", 71.360, 175.980], ["M9", 71.360, 179.980], ["M9", 71.360, 183.980], ["M9", 77.760, 167.980], ["M9", 77.760, 171.980], ["M9", 77.760, 175.980], ["M9", 77.760, 179.980], ["M9", 77.760, 183.980], ["M9", 122.560, 17.980], ["M9", 122.560, 21.980], ["M9", 122.560, 25.980], ["M9", 122.560, 29.980], ["M9", 122.560, 33.980], ["M9", 128.960, 17.980], ["M9", 128.960, 21.980], ["M9", 128.960, 25.980], ["M9", 128.960, 29.980], ["M9", 128.960, 33.980], ["M9", 122.560, 117.980], ["M9", 122.560, 121.980], ["M9", 122.560, 125.980], ["M9", 122.560, 129.980], ["M9", 122.560, 133.980], ["M9", 128.960, 117.980], ["M9", 128.960, 121.980], ["M9", 128.960, 125.980], ["M9", 128.960, 129.980], ["M9", 128.960, 133.980], ["M9", 167.360, 67.980], ["M9", 167.360, 71.980], ["M9", 167.360, 75.980], ["M9", 167.360, 79.980], ["M9", 167.360, 83.980], ["M9", 173.760, 67.980], ["M9", 173.760, 71.980], ["M9", 173.760, 75.980], ["M9", 173.760, 79.980], ["M9", 173.760, 83.980], ["M9", 180.160, 67.980], ["M9", 180.160, 71.980], ["M9", 180.160, 75.980], ["M9", 180.160, 79.980], ["M9", 180.160, 83.980], ["M9", 167.360, 167.980], ["M9", 167.360, 171.980], ["M9", 167.360, 175.980], ["M9", 167.360, 179.980], ["M9", 167.360, 183.980], ["M9", 173.760, 167.980], ["M9", 173.760, 171.980], ["M9", 173.760, 175.980], ["M9", 173.760, 179.980], ["M9", 173.760, 183.980], ["M9", 180.160, 167.980], ["M9", 180.160, 171.980], ["M9", 180.160, 175.980], ["M9", 180.160, 179.980], ["M9", 180.160, 183.980], ["M9", 218.560, 17.980], ["M9", 218.560, 21.980], ["M9", 218.560, 25.980], ["M9", 218.560, 29.980], ["M9", 218.560, 33.980], ["M9", 224.960, 17.980], ["M9", 224.960, 21.980], ["M9", 224.960, 25.980], ["M9", 224.960, 29.980], ["M9", 224.960, 33.980], ["M9", 231.360, 17.980], ["M9", 231.360, 21.980], ["M9", 231.360, 25.980], ["M9", 231.360, 29.980], ["M9", 231.360, 33.980], ["M9", 218.560, 117.980], ["M9", 218.560, 121.980], ["M9", 218.560, 125.980], ["M9", 218.560, 129.980], ["M9", 218.560, 133.980], ["M9", 224.960, 117.980], ["M9", 224.960, 121.980], ["M9", 224.960, 125.980], ["M9", 224.960, 129.980], ["M9", 224.960, 133.980], ["M9", 231.360, 117.980], ["M9", 231.360, 121.980], ["M9", 231.360, 125.980], ["M9", 231.360, 129.980], ["M9", 231.360, 133.980]]
sources.VSS = [["M9", 16.960, 67.980], ["M9", 16.960, 71.980], ["M9", 16.960, 75.980], ["M9", 16.960, 79.980], ["M9", 16.960, 83.980], ["M9", 23.360, 67.980], ["M9", 23.360, 71.980], ["M9", 23.360, 75.980], ["M9", 23.360, 79.980], ["M9", 23.360, 83.980], ["M9", 29.760, 67.980], ["M9", 29.760, 71.980], ["M9", 29.760, 75.980], ["M9", 29.760, 79.980], ["M9", 29.760, 83.980], ["M9", 16.960, 167.980], ["M9", 16.960, 171.980], ["M9", 16.960, 175.980], ["M9", 16.960, 179.980], ["M9", 16.960, 183.980], ["M9", 23.360, 167.980], ["M9", 23.360, 171.980], ["M9", 23.360, 175.980], ["M9", 23.360, 179.980], ["M9", 23.360, 183.980], ["M9", 29.760, 167.980], ["M9", 29.760, 171.980], ["M9", 29.760, 175.980], ["M9", 29.760, 179.980], ["M9", 29.760, 183.980], ["M9", 68.160, 17.980], ["M9", 68.160, 21.980], ["M9", 68.160, 25.980], ["M9", 68.160, 29.980], ["M9", 68.160, 33.980], ["M9", 74.560, 17.980], ["M9", 74.560, 21.980], ["M9", 74.560, 25.980], ["M9", 74.560, 29.980], ["M9", 74.560, 33.980], ["M9", 80.960, 17.980], ["M9", 80.960, 21.980], ["M9", 80.960, 25.980], ["M9", 80.960, 29.980], ["M9", 80.960, 33.980], ["M9", 68.160, 117.980], ["M9", 68.160, 121.980], ["M9", 68.160, 125.980], ["M9", 68.160, 129.980], ["M9", 68.160, 133.980], ["M9", 74.560, 117.980], ["M9", 74.560, 121.980], ["M9", 74.560, 125.980], ["M9", 74.560, 129.980], ["M9", 74.560, 133.980], ["M9", 80.960, 117.980], ["M9", 80.960, 121.980], ["M9", 80.960, 125.980], ["M9", 80.960, 129.980], ["M9", 80.960, 133.980], ["M9", 119.360, 67.980], ["M9", 119.360, 71.980], ["M9", 119.360, 75.980], ["M9", 119.360, 79.980], ["M9", 119.360, 83.980], ["M9", 125.760, 67.980], ["M9", 125.760, 71.980], ["M9", 125.760, 75.980], ["M9", 125.760, 79.980], ["M9", 125.760, 83.980], ["M9", 132.160, 67.980], ["M9", 132.160, 71.980], ["M9", 132.160, 75.980], ["M9", 132.160, 79.980], ["M9", 132.160, 83.980], ["M9", 119.360, 167.980], ["M9", 119.360, 171.980], ["M9", 119.360, 175.980], ["M9", 119.360, 179.980], ["M9", 119.360, 183.980], ["M9", 125.760, 167.980], ["M9", 125.760, 171.980], ["M9", 125.760, 175.980], ["M9", 125.760, 179.980], ["M9", 125.760, 183.980], ["M9", 132.160, 167.980], ["M9", 132.160, 171.980], ["M9", 132.160, 175.980], ["M9", 132.160, 179.980], ["M9", 132.160, 183.980], ["M9", 170.560, 17.980], ["M9", 170.560, 21.980], ["M9", 170.560, 25.980], ["M9", 170.560, 29.980], ["M9", 170.560, 33.980], ["M9", 176.960, 17.980], ["M9", 176.960, 21.980], ["M9", 176.960, 25.980], ["M9", 176.960, 29.980], ["M9", 176.960, 33.980], ["M9", 170.560, 117.980], ["M9", 170.560, 121.980], ["M9", 170.560, 125.980], ["M9", 170.560, 129.980], ["M9", 170.560, 133.980], ["M9", 176.960, 117.980], ["M9", 176.960, 121.980], ["M9", 176.960, 125.980], ["M9", 176.960, 129.980], ["M9", 176.960, 133.980], ["M9", 221.760, 67.980], ["M9", 221.760, 71.980], ["M9", 221.760, 75.980], ["M9", 221.760, 79.980], ["M9", 221.760, 83.980], ["M9", 228.160, 67.980], ["M9", 228.160, 71.980], ["M9", 228.160, 75.980], ["M9", 228.160, 79.980], ["M9", 228.160, 83.980], ["M9", 221.760, 167.980], ["M9", 221.760, 171.980], ["M9", 221.760, 175.980], ["M9", 221.760, 179.980], ["M9", 221.760, 183.980], ["M9", 228.160, 167.980], ["M9", 228.160, 171.980], ["M9", 228.160, 175.980], ["M9", 228.160, 179.980], ["M9", 228.160, 183.980]]
macro_mw.fakeram_256x128 = 1.46
macro_mw.fakeram7_256x32 = 0.06

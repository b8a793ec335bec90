kind = "block"
kit = "asap7"
cells = 20
design = "design.json"

[files]
synth = "icg_case.v"
def = "build/icg_shift_case.def"

# MODES
# scan_en held at 1 on the port, as the block's shift constraints hold it
[[mode]]
name = "shift"
sdc = ["constraints/shift_se1_port.sdc"]

# scan_en held at 1 on the mux select and the scan flop, the gate's SE free
[[mode]]
name = "remedy"
sdc = ["constraints/shift_remedy.sdc"]

# No case analysis on scan_en
[[mode]]
name = "open"
sdc = ["constraints/shift_none.sdc"]

# CLOCKS
[[timing.clock]]
name = "clk"
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "shift_clk"
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# PORTS
[[timing.port]]
name = "*"
input_ns = [0.1, 0.2]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

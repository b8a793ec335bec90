# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_input_delay -clock clk -max 200 [get_ports {d scan_in enable}]
set_input_delay -clock clk -min 0 [get_ports {d scan_in enable}]
set_output_delay -clock clk -max 200 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]

# MODE
# Shift: scan_en is held high at the scan flops' SE pins. The gates' SE pins
# are left free, because a constant 1 there stops the rising clock edge
# through the gate in OpenSTA.
set_case_analysis 1 [get_pins u_capture/SE]

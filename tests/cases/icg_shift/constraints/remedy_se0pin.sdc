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
# Shift at the port, with the gate's SE pin overridden to 0
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins u_icg/SE]

# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The shift gate passes one scan clock pulse in four, as in the block
create_generated_clock -name shift_clk -source [get_ports clk] -edges {1 2 9} [get_pins u_shift_gate/GCLK]
set_clock_uncertainty -setup 150 [get_clocks shift_clk]
set_clock_uncertainty -hold 10 [get_clocks shift_clk]

# FUNCTIONAL CLOCK STOPPED
set_case_analysis 0 [get_ports func_clk]

# MODE
# Shift: the mux select and the scan flops' SE pins are held high. The
# gate's SE pin is left free, because a constant 1 there stops the rising
# clock edge through the gate in OpenSTA.
set_case_analysis 1 [get_pins {u_mux/A2 u_select_inv/A u_capture/SE}]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_input_delay -clock clk -max 200 [get_ports shift_enable]
set_input_delay -clock clk -min 100 [get_ports shift_enable]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set shift_mean [at_mean_arrival shift_clk]
set_input_delay {*}$shift_mean -max 2000 [get_ports {d scan_in enable}]
set_input_delay {*}$shift_mean -min 100 [get_ports {d scan_in enable}]
set_output_delay {*}$shift_mean -max 2000 [get_ports q]
set_output_delay {*}$shift_mean -min 0 [get_ports q]

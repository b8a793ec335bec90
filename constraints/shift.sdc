# CLOCKS
create_clock -name scan_clk -period 1250 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Group g's shift clock is scan_clk passed by its gate in one cycle of four,
# so it rises at 1250 * g, stays high for scan_clk's high half and repeats
# every 5 ns. Edges count scan_clk's rising and falling edges from 1.
create_generated_clock -name shift_clk0 -source [get_ports scan_clk] -edges {1 2 9} [get_pins u_test_clocks.u_shift_gate0.*/GCLK]

# Group 1's shift clock, 1.25 ns behind group 0.
create_generated_clock -name shift_clk1 -source [get_ports scan_clk] -edges {3 4 11} [get_pins u_test_clocks.u_shift_gate1.*/GCLK]

# Group 2's shift clock, 2.5 ns behind group 0.
create_generated_clock -name shift_clk2 -source [get_ports scan_clk] -edges {5 6 13} [get_pins u_test_clocks.u_shift_gate2.*/GCLK]

# Group 3's shift clock, 3.75 ns behind group 0. It also clocks the ring
# domain.
create_generated_clock -name shift_clk3 -source [get_ports scan_clk] -edges {7 8 15} [get_pins u_test_clocks.u_shift_gate3.*/GCLK]

set_clock_uncertainty -setup 150 [get_clocks shift_clk*]
set_clock_uncertainty -hold 10 [get_clocks shift_clk*]

# MODE
# Shift: every group mux passes its shift clock and the ring mux passes
# shift_clk3, so pclk and ring_clk reach no register.
set_case_analysis 1 [get_ports scan_en]

# Reset synchronizers bypassed and SRAM write data returned as read data.
set_case_analysis 1 [get_ports test_mode]

# pclk and ring_clk reach only the deselected mux inputs, and the test
# controller holds them low through a shift.
set_case_analysis 0 [get_ports {pclk ring_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their own delays take twice
# the derate of the characterised cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# TRANSITIONS
# Clock edges are held to 60 ps at every pin of the trees and gates, and
# data edges to 250 ps, inside the library's tables.
set_max_transition 60 -clock_path [all_clocks]
set_max_transition 250 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# SCAN CHAINS
# Chains 4g to 4g+3 belong to group g and take its shift clock at the
# boundary. The tester drives and strobes them 2 ns from that clock.
foreach group {0 1 2 3} {
  set shift_mean [at_mean_arrival shift_clk$group]
  set bits {}
  foreach chain {0 1 2 3} {
    lappend bits [expr {4 * $group + $chain}]
  }
  set scan_inputs [get_ports [lmap bit $bits { format "scan_in\[%d\]" $bit }]]
  set scan_outputs [get_ports [lmap bit $bits { format "scan_out\[%d\]" $bit }]]
  set_input_delay {*}$shift_mean -max 2000 $scan_inputs
  set_input_delay {*}$shift_mean -min 0 $scan_inputs
  set_output_delay {*}$shift_mean -max 2000 $scan_outputs
  set_output_delay {*}$shift_mean -min 0 $scan_outputs
}

# SHIFT PHASE
set scan_mean [at_mean_arrival scan_clk]
set_output_delay {*}$scan_mean -max 500 [get_ports scan_phase*]
set_output_delay {*}$scan_mean -min 0 [get_ports scan_phase*]

# FUNCTIONAL PORTS
# Their edge registers shift with the rest, so the ports take the scan
# ports' margins, against group 0's shift clock and the ring's against
# group 3's.
set shift0_mean [at_mean_arrival shift_clk0]
set_input_delay {*}$shift0_mean -max 2000 [get_ports -filter "direction == input" {vin_* dma_* wb_*}]
set_input_delay {*}$shift0_mean -min 0 [get_ports -filter "direction == input" {vin_* dma_* wb_*}]
set_output_delay {*}$shift0_mean -max 2000 [get_ports -filter "direction == output" {vin_* dma_* wb_*}]
set_output_delay {*}$shift0_mean -min 0 [get_ports -filter "direction == output" {vin_* dma_* wb_*}]

set shift3_mean [at_mean_arrival shift_clk3]
set_input_delay {*}$shift3_mean -max 2000 [get_ports ring_in_*]
set_input_delay {*}$shift3_mean -min 0 [get_ports ring_in_*]
set_output_delay {*}$shift3_mean -max 2000 [get_ports ring_out_*]
set_output_delay {*}$shift3_mean -min 0 [get_ports ring_out_*]

# RESETS
# Test mode passes prst_n around its synchronizer, and the tester holds it
# still through a shift. Bound it to one shift period as an asynchronous
# input, which leaves the ready and valid outputs that it gates their 2 ns.
set_max_delay 5000 -ignore_clock_latency -from [get_ports prst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports prst_n]

# ring_rst_n is held and bounded like prst_n.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCKS
create_clock -name pclk -period 909 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# MODE
# Functional mode: every group mux passes pclk and the ring mux passes ring_clk.
set_case_analysis 0 [get_ports scan_en]

# Reset synchronizers in use and SRAM read data from the macros.
set_case_analysis 0 [get_ports test_mode]

# The test controller holds scan_clk low outside shift, so the shift clock
# generator never switches here.
set_case_analysis 0 [get_ports scan_clk]

# scan_en low holds the phase flops clear, so scan_phase rests low.
set_case_analysis 0 [get_ports scan_phase*]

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
set pclk_mean [at_mean_arrival pclk]
set ring_mean [at_mean_arrival ring_clk]

# VIDEO IN
set_input_delay {*}$pclk_mean -max 365 [get_ports -filter "direction == input" vin_*]
set_input_delay {*}$pclk_mean -min 0 [get_ports -filter "direction == input" vin_*]
set_output_delay {*}$pclk_mean -max 410 [get_ports -filter "direction == output" vin_*]
set_output_delay {*}$pclk_mean -min 0 [get_ports -filter "direction == output" vin_*]

# PLANE DMA
set_input_delay {*}$pclk_mean -max 455 [get_ports -filter "direction == input" dma_*]
set_input_delay {*}$pclk_mean -min 0 [get_ports -filter "direction == input" dma_*]
set_output_delay {*}$pclk_mean -max 410 [get_ports -filter "direction == output" dma_*]
set_output_delay {*}$pclk_mean -min 0 [get_ports -filter "direction == output" dma_*]

# WRITE-BACK
set_input_delay {*}$pclk_mean -max 455 [get_ports -filter "direction == input" wb_*]
set_input_delay {*}$pclk_mean -min 0 [get_ports -filter "direction == input" wb_*]
set_output_delay {*}$pclk_mean -max 410 [get_ports -filter "direction == output" wb_*]
set_output_delay {*}$pclk_mean -min 0 [get_ports -filter "direction == output" wb_*]

# REGISTER RING
set_input_delay {*}$ring_mean -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_mean -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_mean -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_mean -min 0 [get_ports ring_out_*]

# SCAN PORTS
# scan_en is held low, so the chains do not shift here, but scan_in still
# reaches the first flops' scan inputs and scan_out is driven by the last
# flops. They take the DMA budgets against pclk, so that no port is left
# without a bound; a chain end in the ring domain is bounded as a crossing
# below.
set_input_delay {*}$pclk_mean -max 455 [get_ports scan_in*]
set_input_delay {*}$pclk_mean -min 0 [get_ports scan_in*]
set_output_delay {*}$pclk_mean -max 410 [get_ports scan_out*]
set_output_delay {*}$pclk_mean -min 0 [get_ports scan_out*]

# RESETS
# prst_n is asynchronous to pclk and enters through the reset synchronizer.
# Bound its wire to the first stage to one pclk period.
set_max_delay 909 -ignore_clock_latency -from [get_ports prst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports prst_n]

# ring_rst_n is asynchronous to ring_clk, bounded like prst_n.
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Configuration and palette writes reach pclk by a four-phase handshake
# whose data is held until the synchronized request is seen, and the ring
# reset reaches the handshake flops through a synchronizer. Bound the data,
# the request and the reset to one pclk period, so the data settles before
# the request arrives.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pclk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pclk]

# Status read-back and the handshake's acknowledge return to ring_clk the
# same way, bounded alike.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks ring_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ring_clk]

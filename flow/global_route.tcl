source flow/setup.tcl
source flow/clock_trees.tcl

set reports $::env(STAGE_DIR)

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7, as the setup sets them; M8
# and M9 hold only the supply mesh. A quarter of each layer's tracks is
# kept back for the detailed router, as the platform does.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# TEST NETS
global_route -start_incremental
repair_test_nets
detailed_placement
global_route -end_incremental

# TIMING ON GLOBAL ROUTES
load_modes
estimate_parasitics -global_routing
report_scenes $reports/scenes_routed.txt

# REPAIR
# Routed wires can cost a little slack; what they break is repaired with
# the routes kept up to date. Hold repair runs only where an end misses
# the tree stage's margin, because it also pads every end that meets the
# margin narrowly: in release 1.0 (run r16) that padding here and in the
# ECO stage added 2,896 buffers to the tree stage's 4,513.
global_route -start_incremental
repair_design
run_hook repair_design
repair_timing -setup
set hold_margin 5.0
set worst_hold [tcl::mathfunc::min {*}[lmap scene [get_scenes] { scene_slack [get_name $scene] min }]]
puts "hold repair: worst hold slack $worst_hold ps before it"
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
run_hook repair_timing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# FILL
# Fill and decoupling cells go in before detailed routing, so that the
# router sees them. Each threshold voltage has its own, since a gap takes
# the implant of its neighbours.
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# REPORTS
report_scenes $reports/scenes.txt
report_trees [ord::get_db_block] $reports/trees.txt
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# SAVE
write_db $reports/$::env(DESIGN_TOP).odb

source flow/setup.tcl
source flow/clock_trees.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# CLOCK WIRES
# The tree builder prices clock wires as routed on M5, whose resistance is
# well under the platform's default estimate.
set_wire_rc -clock -layer M5

# TREES
# One tree from each group mux and one from the ring mux. Naming the nets
# keeps the tree builder from adding delay in front of a mux: delay there
# would balance pclk but not the shift clocks. The shift clock generator's
# few flops hang on the scan_clk port buffer.
# The clock gates sit at the leaves, each with its own flops behind it, and
# the tree balances through them. The tool's own settings for that come
# from the hook.
set clock_buffer BUFx12f_ASAP7_75t_R
set tree_nets [lmap root $tree_roots { [[[$block findInst $root] findITerm Y] getNet] getName }]
set tree_options {}
run_hook tree_options
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -clk_nets $tree_nets -balance_levels {*}$tree_options

# GATE SIZES
# A gate drives its flops without a tree of its own, so it is sized for
# that load: each steps up through the kit's gate sizes until its output
# edge at SS is within four fifths of the 60 ps clock transition limit,
# leaving the rest for routing. The flavour stays. The trees are then
# built again, to balance through the gates as sized.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
set resized_gates 0
for {set round 0} {$round < [llength $gate_sizes]} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+?)_ASAP7_75t_(\w+)$} $master -> size flavour] || [string match u_test_clocks.* $name]} {
      continue
    }
    set pin [get_pins "[string map {\\ {}} $name]/GCLK"]
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    set index [lsearch $gate_sizes $size]
    if {$slew > 48.0 && $index >= 0 && $index < [llength $gate_sizes] - 1} {
      replace_cell $name [lindex $gate_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
      incr changed
    }
  }
  incr resized_gates $changed
  if {!$changed} {
    break
  }
}
puts "clock trees: $resized_gates gate size steps"

if {$resized_gates} {
  clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -clk_nets $tree_nets -balance_levels {*}$tree_options
}
run_hook clock_tree_synthesis
set_propagated_clock [all_clocks]

# Balancing and repair go back to estimates that follow the extraction
# rules, which put the trees within a few ps of the routed result.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

# BALANCE
# Each tree's insertion delay counts from its mux output. The shorter trees
# get buffers in front of their roots, one at a time, until each is as
# near the longest as a buffer's step allows. pclk then crosses between
# groups with no skew of the floorplan's making, and in shift the ring
# tree keeps pace with group 3.
set delays [dict create]
foreach root $tree_roots {
  dict set delays $root [insertion_delay $block $root]
}
set longest [tcl::mathfunc::max {*}[dict values $delays]]
foreach root $tree_roots {
  set added 0
  while {1} {
    set before [insertion_delay $block $root]
    if {$longest - $before < 3.0} {
      break
    }
    set mux [$block findInst $root]
    lassign [$mux getLocation] x y
    set loads {}
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
    }
    # The muxes are under dont_touch, so the buffer goes in front of the
    # loads rather than after the driver.
    set buffer [insert_buffer -load_pins [get_pins $loads] -buffer_cell $clock_buffer \
      -buffer_name clock_delay -net_name clock_delay \
      -location [list [expr {double($x) / $dbu_per_micron}] [expr {double($y) / $dbu_per_micron}]]]
    estimate_parasitics -placement
    set after [insertion_delay $block $root]
    if {abs($longest - $after) >= abs($longest - $before)} {
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    incr added
  }
  puts [format "clock trees: %s %.1f ps, %d buffers added" $root [insertion_delay $block $root] $added]
}
detailed_placement
estimate_parasitics -placement
report_trees $block $reports/trees.txt

# TEST NETS
repair_test_nets
detailed_placement

# PORT BUDGETS
# The constraints are read again for every mode and both corners, now with
# the tree built, so the port budgets follow the mean clock arrival.
load_modes
estimate_parasitics -placement

# CHAIN ORDER
source flow/chain_order.tcl
estimate_parasitics -placement

# REPAIR
repair_design
run_hook repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
run_hook repair_timing

# LEGALISATION
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_scenes $reports/scenes.txt
report_trees $block $reports/trees.txt
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
foreach scene {func_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -digits 1 > $reports/paths_${scene}_setup.txt
  report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 > $reports/paths_${scene}_hold.txt
}

set lengths [write_chain_description $block $reports/$::env(DESIGN_TOP).chains.json]
puts "scan chains: lengths [join $lengths { }]"

# SAVE
write_db $reports/$::env(DESIGN_TOP).odb
write_def $reports/$::env(DESIGN_TOP).def
write_verilog $reports/$::env(DESIGN_TOP).v

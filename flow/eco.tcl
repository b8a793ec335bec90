source flow/setup.tcl
source flow/clock_trees.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# BEFORE
# Every mode at both corners on the extracted wires of the routed layout.
load_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes $reports/scenes_before.txt
with_output_to_variable before { report_check_types -max_slew -max_capacitance -max_fanout -violators }

# Fill and decoupling cells are taken out and put back whole, so they are
# left out of the count.
proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  }
}

# EDITS
# Functional and metal-only changes to the routed layout are scripts in
# flow/eco, run in name order before the repair.
foreach edit [lsort [glob -nocomplain flow/eco/*.tcl]] {
  puts "eco: $edit"
  source $edit
}

# REPAIR
# Fill comes out so that repair has room, and cells that stay are locked,
# so that legalisation moves only new and resized ones. Setup repair aims
# for 20 ps, the setup target of release 1.1 at SS in func and capture.
remove_fillers
global_route -start_incremental
repair_design
run_hook repair_design
repair_timing -setup -setup_margin 20
# As at global routing, hold repair runs only where an end misses the
# margin.
set hold_margin 5.0
set worst_hold [tcl::mathfunc::min {*}[lmap scene [get_scenes] { scene_slack [get_name $scene] min }]]
puts "hold repair: worst hold slack $worst_hold ps before it"
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
run_hook repair_timing

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGES
# Nets whose pins changed lose their wires and are routed again.
set added {}
set resized {}
set changed [dict create]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    continue
  }
  incr kept
  if {![dict exists $masters $name]} {
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    dict set changed $name 1
  }
}
set removed [expr {[dict size $masters] - ($kept - [llength $added])}]
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set moved 1
    }
  }
  if {![dict exists $pins $name] || [dict get $pins $name] ne $now || $moved} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "eco: %d cells added, %d resized, %d removed, %d nets routed again" \
  [llength $added] [llength $resized] $removed [llength $touched]]

if {[llength $touched]} {
  detailed_route -output_drc $reports/drc.rpt -droute_time_limit 3600 -verbose 1
  run_hook detailed_route
}
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# AFTER
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes $reports/scenes.txt
with_output_to_variable after { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set file [open $reports/changes.txt w]
puts $file [format "cells added   %d\ncells resized %d\ncells removed %d\nnets routed   %d\n" \
  [llength $added] [llength $resized] $removed [llength $touched]]
foreach name [lsort $added] {
  puts $file "added   $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $resized] {
  puts $file "resized $name [dict get $masters $name] -> [[[$block findInst $name] getMaster] getName]"
}
puts $file "\nelectrical before\n$before\nelectrical after\n$after"
close $file

# SAVE
write_db $reports/$::env(DESIGN_TOP).odb

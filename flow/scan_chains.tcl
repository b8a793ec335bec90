source flow/setup.tcl
source flow/chain_description.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set group_count 4

proc output_net {block instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {. _} $instance]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# GATE SPLIT
# Synthesis groups a gate's flops by enable, and placement puts them by
# their data, so one gate may reach flops across the die. A gate whose
# flops span more than 25 um (half perimeter) is copied, and the flops are
# cut in halves along the longer side until each copy's span is within
# that. Each copy stands at the centre of its flops, so that every gate
# drives a tight cluster at a leaf of its tree. A floor on the flops behind
# a copy would leave far flops on one gate: seven flops over 140 um gave a
# 59 ps edge at the typical corner.
# A gate that needs no copy moves to the centre of its flops too, since
# placement can leave a gate far from them (ring slot gates 95 um away,
# with an 80 ps edge at SS).
set split_span [expr {round(25.0 * $dbu)}]

proc span {cells} {
  set xs [lmap cell $cells { lindex $cell 1 }]
  set ys [lmap cell $cells { lindex $cell 2 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clusters {cells limit} {
  lassign [span $cells] width height
  if {$width + $height <= $limit || [llength $cells] < 2} {
    return [list $cells]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $cells]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]
}

set copies 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match u_test_clocks.* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [chain_is_scan_flop [$iterm getInst]]} {
      lappend flops [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  if {[llength $flops] != [llength [$gated getITerms]] - 1} {
    continue
  }
  set parts [clusters $flops $split_span]
  if {[llength $parts] > 1} {
    incr split_gates
  }
  set part_index 0
  foreach part $parts {
    set xs [lmap cell $part { lindex $cell 1 }]
    set ys [lmap cell $part { lindex $cell 2 }]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    if {$part_index == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_copy$part_index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$part_index"]
      [$copy findITerm GCLK] connect $net
      foreach cell $part {
        set iterm [lindex $cell 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr part_index
  }
}
puts "scan gates: $split_gates clock gates split, $copies copies added"

# GROUP TREES
set group_nets {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend group_nets [output_net $block u_test_clocks.u_group_mux$group.u_mux Y]
}
set ring_net [output_net $block u_test_clocks.u_ring_mux.u_mux Y]

# PORT REGISTERS
# The shift constraints time the video, DMA and write-back ports against
# group 0's shift clock, so the scan flops on those ports' paths stay in
# group 0 wherever they lie. Names are matched without the escapes that
# the database keeps.
set flop_by_name [dict create]
foreach inst [$block getInsts] {
  if {[chain_is_scan_flop $inst]} {
    dict set flop_by_name [chain_plain_name [$inst getName]] $inst
  }
}
set port_flops [dict create]
set ends {}
foreach port [get_ports -filter "direction == input" {vin_* dma_* wb_*}] {
  lappend ends {*}[get_fanout -from $port -endpoints_only -flat]
}
foreach port [get_ports -filter "direction == output" {vin_* dma_* wb_*}] {
  lappend ends {*}[get_fanin -to $port -startpoints_only -flat]
}
foreach pin $ends {
  set name [get_full_name [$pin instance]]
  if {[dict exists $flop_by_name $name]} {
    dict set port_flops [dict get $flop_by_name $name] 1
  }
}

# SCAN FLOPS AND CLOCK GATES
# The RTL hangs every pclk register on group 0. Scan flops there move by
# location, and so does each clock gate with the flops behind it. Scan flops
# on the ring mux stay on the ring tree and count in group 3. Anything else
# on the group 0 tree (the reset synchronizer) stays where it is.
set units {}
set fixed(0) {}
set fixed(3) {}
foreach iterm [[lindex $group_nets 0] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[chain_is_scan_flop $inst]} {
    if {[dict exists $port_flops $inst]} {
      lappend fixed(0) [list $inst {*}[centre $inst] 1]
    } else {
      lappend units [list $inst {*}[centre $inst] 1]
    }
  } elseif {[string match ICG* $master]} {
    set flops 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [chain_is_scan_flop [$load getInst]]} {
        incr flops
      }
    }
    lappend units [list $inst {*}[centre $inst] $flops]
  }
}
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [chain_is_scan_flop $inst]} {
    lappend fixed(3) [list $inst {*}[centre $inst] 1]
  }
}

set scan_flops [dict size $flop_by_name]
set counted [expr {[llength $fixed(0)] + [llength $fixed(3)]}]
foreach unit $units {
  incr counted [lindex $unit 3]
}
if {$counted != $scan_flops} {
  error "[expr {$scan_flops - $counted}] scan flops are clocked from neither group 0 nor the ring mux"
}
puts "scan groups: $scan_flops scan flops, [llength $fixed(0)] on port paths, [llength $fixed(3)] on the ring"

# CHAIN LENGTHS
# Sixteen chains whose lengths differ by at most one, and each group takes
# its four chains' share of the flops.
set shortest [expr {$scan_flops / $chain_count}]
set longer [expr {$scan_flops % $chain_count}]
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_lengths [expr {$shortest + ($chain < $longer)}]
}
set group_sizes {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend group_sizes [tcl::mathop::+ {*}[lrange $chain_lengths [expr {$group * 4}] [expr {$group * 4 + 3}]]]
}

# REGIONS
# The core is cut once in x and each half once in y: groups 0 and 1 west
# (south, north), groups 2 and 3 east (north, south). Each cut falls where
# the counts reach the group sizes less the flops already fixed in the
# group. A gate is taken whole with its flops; one that would overfill the
# group is left to the next, and single flops beyond it fill the count.
proc take {units count} {
  set taken {}
  set left {}
  set flops 0
  foreach unit $units {
    if {$flops < $count && $flops + [lindex $unit 3] <= $count} {
      lappend taken $unit
      incr flops [lindex $unit 3]
    } else {
      lappend left $unit
    }
  }
  if {$flops != $count} {
    error "the units fill $flops of $count scan flops"
  }
  list $taken $left
}

# Flop-less gates (the SRAM gates) follow the flops and join the region in
# which their own place lies.
set flop_units [lsearch -all -inline -not -index 3 $units 0]
set empty_gates [lsearch -all -inline -index 3 $units 0]

set free_sizes [list \
  [expr {[lindex $group_sizes 0] - [llength $fixed(0)]}] \
  [lindex $group_sizes 1] \
  [lindex $group_sizes 2] \
  [expr {[lindex $group_sizes 3] - [llength $fixed(3)]}]]
lassign [take [lsort -integer -index 1 $flop_units] [expr {[lindex $free_sizes 0] + [lindex $free_sizes 1]}]] west east
set x_cut [expr {([lindex $west end 1] + [lindex $east 0 1]) / 2}]
lassign [take [lsort -integer -index 2 $west] [lindex $free_sizes 0]] group_units(0) group_units(1)
set west_y_cut [expr {([lindex $group_units(0) end 2] + [lindex $group_units(1) 0 2]) / 2}]
lassign [take [lsort -integer -decreasing -index 2 $east] [lindex $free_sizes 2]] group_units(2) group_units(3)
set east_y_cut [expr {([lindex $group_units(2) end 2] + [lindex $group_units(3) 0 2]) / 2}]

foreach unit $empty_gates {
  lassign $unit inst x y
  if {$x < $x_cut} {
    lappend group_units([expr {$y < $west_y_cut ? 0 : 1}]) $unit
  } else {
    lappend group_units([expr {$y >= $east_y_cut ? 2 : 3}]) $unit
  }
}
puts [format "scan groups: x cut %.1f um, west y cut %.1f um, east y cut %.1f um" \
  [expr {double($x_cut) / $dbu}] [expr {double($west_y_cut) / $dbu}] [expr {double($east_y_cut) / $dbu}]]

# MOVE ONTO THE GROUP TREES
for {set group 1} {$group < $group_count} {incr group} {
  foreach unit $group_units($group) {
    set iterm [[lindex $unit 0] findITerm CLK]
    $iterm disconnect
    $iterm connect [lindex $group_nets $group]
  }
}

# GROUP MEMBERS
# Each group's scan flops, with group 3 holding the ring flops too.
for {set group 0} {$group < $group_count} {incr group} {
  set members($group) {}
  foreach unit $group_units($group) {
    set inst [lindex $unit 0]
    if {[chain_is_scan_flop $inst]} {
      lappend members($group) [list $inst {*}[centre $inst]]
    } else {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [chain_is_scan_flop [$load getInst]]} {
          lappend members($group) [list [$load getInst] {*}[centre [$load getInst]]]
        }
      }
    }
  }
}
foreach group {0 3} {
  foreach unit $fixed($group) {
    lappend members($group) [lrange $unit 0 2]
  }
}
for {set group 0} {$group < $group_count} {incr group} {
  if {[llength $members($group)] != [lindex $group_sizes $group]} {
    error "group $group holds [llength $members($group)] scan flops, its chains [lindex $group_sizes $group]"
  }
}

# CHAIN ORDER
# A group is cut in x into four strips, one per chain. Each chain runs up
# the west half of its strip and back down the east half, row band by row
# band, so that both of its ends lie at the south side of its strip.
set band [expr {round(2.16 * $dbu)}]

proc serpentine {cells band direction} {
  set bands [dict create]
  foreach cell $cells {
    dict lappend bands [expr {[lindex $cell 2] / $band}] $cell
  }
  set order {}
  set flip 0
  foreach key [lsort -integer -$direction [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set flip [expr {!$flip}]
  }
  return $order
}

# No chain ends on a synchronizer's first stage: scan_out would be a second
# load on that stage's output, one that no case analysis removes, and the
# crossing check rejects it. No chain ends on a ring flop either: in func
# and capture scan_out is timed against pclk, so a ring flop there is a
# crossing from ring_clk to an output that no scheme covers. The nearest
# other cell goes last instead.
# No chain starts on a ring flop either. Its scan_in path is a crossing to
# ring_clk in func, bounded to one pclk period from the port budget, and in
# shift the ring tree's later arrival asks hold delay on that same path. The
# nearest pclk flop goes first instead.
set first_stage {*_sync.meta*}
set ring_flops [dict create]
foreach unit $fixed(3) {
  dict set ring_flops [lindex $unit 0] 1
}
set chain 0
for {set group 0} {$group < $group_count} {incr group} {
  set sorted [lsort -integer -index 1 $members($group)]
  set start 0
  for {set strip_index 0} {$strip_index < $chains_per_group} {incr strip_index} {
    set length [lindex $chain_lengths $chain]
    set strip [lrange $sorted $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $band increasing] \
      [serpentine [lrange $strip $half end] $band decreasing]]
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && ([string match $first_stage [[lindex $order $last 0] getName]]
                          || [dict exists $ring_flops [lindex $order $last 0]])} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $chain holds synchronizer first stages and ring flops alone"
    }
    set cell [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $cell
    set first 0
    while {$first < [llength $order] && [dict exists $ring_flops [lindex $order $first 0]]} {
      incr first
    }
    if {$first == [llength $order]} {
      error "chain $chain holds ring flops alone"
    }
    set cell [lindex $order $first]
    set order [linsert [lreplace $order $first $first] 0 $cell]
    set chain_cells($chain) [lmap cell $order { lindex $cell 0 }]
    incr chain
  }
}

# SCAN PORTS
# Each scan port moves to the south edge below its chain's end, clear of
# the keep-out, and gets a buffer of its own.
set die [$block getDieArea]
set keepout_left [$die xMax]
foreach blockage [$block getBlockages] {
  set keepout_left [expr {min($keepout_left, [[$blockage getBBox] xMin])}]
}
set lowest_x [expr {[$die xMin] + round(4.0 * $dbu)}]
set highest_x [expr {$keepout_left - round(4.0 * $dbu)}]

# A chain end can share a column with another chain's end or with a ring
# port on the south edge, so a scan port steps east by 1 um until it is
# clear of them. Past the last column before the keep-out it steps west
# from its own column instead.
set port_step [expr {round(1.0 * $dbu)}]
set moved_ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend moved_ports [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

proc move_port {block name x} {
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set start [expr {max($::lowest_x, min($::highest_x, $x))}]
  set x $start
  set step $::port_step
  while {[llength [lmap used $::moved_ports { expr {abs($used - $x) < $::port_step ? 1 : [continue]} }]]} {
    set x [expr {$x + $step}]
    if {$x > $::highest_x} {
      set step [expr {-$::port_step}]
      set x [expr {$start + $step}]
    }
    if {$x < $::lowest_x} {
      error "no free column on the south edge for $name"
    }
  }
  lappend ::moved_ports $x
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] \
    -force_to_die_boundary
}

proc add_buffer {block name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# STITCH
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cells $chain_cells($chain)
  set first [lindex $cells 0]
  set last [lindex $cells end]
  move_port $block "scan_in\[$chain\]" [lindex [centre $first] 0]
  move_port $block "scan_out\[$chain\]" [lindex [centre $last] 0]

  set bottom [[$block getCoreArea] yMin]
  set buffer [add_buffer $block scan_in${chain}_buffer [lindex [centre $first] 0] $bottom]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [odb::dbNet_create $block scan_in${chain}_buffered]
  [$buffer findITerm Y] connect $net

  foreach cell $cells {
    set scan_input [$cell findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$cell findITerm QN] getNet]
  }

  # The RTL ties scan_out low, and port buffering put a buffer after the tie.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    if {$driver ne "NULL"} {
      lappend ties [$driver getInst]
      $driver disconnect
    }
    set buffer [add_buffer $block scan_out${chain}_buffer [lindex [centre $last] 0] $bottom]
    [$buffer findITerm Y] connect $port_net
  } else {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    if {$tie_net ne "NULL" && [$tie_net getFirstOutput] ne "NULL"} {
      lappend ties [[$tie_net getFirstOutput] getInst]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
}

# Tie cells left without a load go.
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        set loads 1
      }
    }
  }
  if {!$loads} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $tie
  }
}
global_connect

# REPAIR AND LEGALISATION
# Chain wires and the moved ports are new loads; the clock moves change no
# timing before the trees are built.
estimate_parasitics -placement
repair_design
run_hook repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# CHAIN DESCRIPTION
set reports $::env(STAGE_DIR)
set lengths [write_chain_description $block $reports/$::env(DESIGN_TOP).chains.json]
puts "scan chains: lengths [join $lengths { }]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chain lengths differ by more than one"
}

# REPORTS
report_worst_slack -max -digits 1 > $reports/worst_slack.txt
report_tns -digits 1 >> $reports/worst_slack.txt
report_design_area > $reports/area.txt

# SAVE
write_db $reports/$::env(DESIGN_TOP).odb
write_def $reports/$::env(DESIGN_TOP).def
write_verilog $reports/$::env(DESIGN_TOP).v

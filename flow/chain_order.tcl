source flow/chain_description.tcl

# CHAIN ORDER BY CLOCK ARRIVAL
# A scan link between two leaves of the trees loses hold margin to the
# capturing flop's later clock, and to the derates on the clock paths below
# the point where the two leaves part. Each chain keeps its flops, its first
# and last flop and its ports, and the flops between are stitched again in
# the order of the tree: the branches below each tree node one after the
# other, the latest-clocked branch first. A link between leaves then runs
# from a later-clocked flop to an earlier-clocked one, and mostly between
# leaves of one tree node. Each leaf's flops are stitched by location, and
# since the tree builder clusters its sinks by location, so are the leaves.
set block [ord::get_db_block]

proc scan_link_length {cells} {
  set length 0
  foreach from [lrange $cells 0 end-1] to [lrange $cells 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Early arrival at a flop's clock pin in shift, where the chains run.
set_mode shift
proc clock_arrival {inst} {
  get_property [get_pins "[chain_plain_name [$inst getName]]/CLK"] arrival_min_rise
}

# Clock tree nodes from the root mux down to the driver of a flop's clock
# net, through buffers, inverters and gates.
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set node [$driver getInst]
    set master [[$node getMaster] getName]
    if {[$node getName] in $::tree_roots} {
      break
    }
    set path [linsert $path 0 [$node getName]]
    if {[string match ICG* $master]} {
      set net [[$node findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$node findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

proc nearest_first {cells x y} {
  set order {}
  while {[llength $cells]} {
    set best 0
    set best_distance -1
    set index 0
    foreach cell $cells {
      lassign [$cell getLocation] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set cell [lindex $cells $best]
    lappend order $cell
    set cells [lreplace $cells $best $best]
    lassign [$cell getLocation] x y
  }
  return $order
}

set length_before 0
set length_after 0
set chain 0
set reordered {}
foreach cells [trace_chains $block] {
  set insts [lmap cell $cells { $block findInst [lindex $cell 0] }]
  incr length_before [scan_link_length $insts]
  set first [lindex $insts 0]
  set last [lindex $insts end]
  set middle [lrange $insts 1 end-1]

  array unset flops_below
  array unset arrival_sum
  array unset children
  foreach inst $middle {
    set arrival [clock_arrival $inst]
    set path [clock_path $inst]
    set parent ""
    foreach node [concat $path [list "[lindex $path end] flops"]] {
      if {![info exists arrival_sum($node)]} {
        set arrival_sum($node) 0.0
        set flops_below($node) 0
        lappend children($parent) $node
      }
      set arrival_sum($node) [expr {$arrival_sum($node) + $arrival}]
      incr flops_below($node)
      set parent $node
    }
    lappend children($parent) $inst
  }

  set order [list $first]
  lassign [$first getLocation] x y
  set open [list ""]
  while {[llength $open]} {
    set open [lassign $open node]
    if {[string match "* flops" $node]} {
      set flops [nearest_first $children($node) $x $y]
      lappend order {*}$flops
      lassign [[lindex $flops end] getLocation] x y
      continue
    }
    set branches [lmap child $children($node) { list $child [expr {$arrival_sum($child) / $flops_below($child)}] }]
    set open [concat [lmap branch [lsort -real -decreasing -index 1 $branches] { lindex $branch 0 }] $open]
  }
  lappend order $last
  if {[llength $order] != [llength $insts]} {
    error "chain $chain: [llength $order] flops ordered of [llength $insts]"
  }
  incr length_after [scan_link_length $order]
  lappend reordered $order
  incr chain
}
set_mode func

# STITCH
# Each scan input is taken off its old link and tied straight to the QN net
# of the flop before it. Repeaters left without a load by that go.
foreach order $reordered {
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$previous findITerm QN] getNet]
  }
}

set removed 0
set loadless 1
while {$loadless} {
  set loadless 0
  foreach inst [$block getInsts] {
    if {![chain_is_repeater $inst]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set loadless 1
  }
}

puts [format "chain order: %d chains, scan links %.0f um before and %.0f um after, %d repeaters removed" \
  [llength $reordered] [expr {double($length_before) / $dbu_per_micron}] [expr {double($length_after) / $dbu_per_micron}] $removed]

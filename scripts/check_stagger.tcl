source [file join [file dirname [info script]] check_common.tcl]

set check_name check_stagger_[string tolower $::env(CHECK_CORNER)]
set spacing_limit 1000.0   ;# ps
set spread_limit 80.0      ;# ps

if {[catch {
  load_design $::env(CHECK_CORNER)
  set wires [load_parasitics]
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  # Arrivals are read pin by pin, so the timing graph is built here first.
  report_worst_slack -max > /dev/null
} message]} {
  cannot_run $check_name $message
}

# CLOCK TREES
# A flop belongs to the group whose clock mux drives its tree, and the ring
# mux counts as group 3. The walk goes down from each mux output through
# buffers, inverters and clock gates to the clock pins of the flops.
set block [ord::get_db_block]
set group_flops [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  set group [mux_group [$inst getName]]
  if {$group < 0} {
    continue
  }
  set output [$inst findITerm Y]
  set walk [walk_clock_tree [$output getNet]]
  dict set group_flops $group [concat [dict get $group_flops $group] [dict get $walk sinks]]
}

# Every flop outside the shift clock generator must hang on one of the trees.
set assigned {}
dict for {group flops} $group_flops {
  foreach flop $flops {
    dict set assigned $flop $group
  }
}
set stray {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match {u_test_clocks[./]*} [$inst getName]] && ![dict exists $assigned [$inst getName]]} {
    lappend stray [$inst getName]
  }
}

# ARRIVALS
# Absolute arrival of the rising edge at each clock pin: the shift clock's
# own edge, the generator's delay from scan_clk and the tree below it.
set period [get_property [get_clocks shift_clk0] period]
set failures {}
set figures {}
puts [format "%-6s %7s %10s %10s %10s %10s  %s" group flops "early ps" "mean ps" "late ps" "spread ps" clock]
foreach group {0 1 2 3} {
  set flops [dict get $group_flops $group]
  if {![llength $flops]} {
    lappend failures "group $group has no flops"
    continue
  }
  set early {}
  set late {}
  set clock_names {}
  foreach flop $flops {
    set pin [get_pins $flop/CLK]
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {![string is double -strict $minimum] || ![string is double -strict $maximum]} {
      lappend failures "$flop/CLK has no shift clock arrival"
      continue
    }
    lappend early $minimum
    lappend late $maximum
    foreach clock [get_property $pin clocks] {
      dict incr clock_names [get_name $clock]
    }
  }
  if {![llength $late]} {
    continue
  }
  set first($group) [tcl::mathfunc::min {*}$early]
  set last($group) [tcl::mathfunc::max {*}$late]
  set spread($group) [expr {$last($group) - [tcl::mathfunc::min {*}$late]}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "%-6d %7d %10.1f %10.1f %10.1f %10.1f  %s" $group [llength $flops] $first($group) $mean $last($group) \
    $spread($group) [dict keys $clock_names]]
  if {[dict keys $clock_names] ne [list shift_clk$group]} {
    lappend failures "group $group is clocked by [join [dict keys $clock_names] {, }]"
  }
}

# LIMITS
# Spacing takes the earliest arrival of a group against the latest of the
# group before, group 3 against group 0 of the next period included.
# Spread is the range of late arrivals inside a group, so the derate on
# the common part of the tree cancels.
set worst_spacing ""
set worst_spread ""
foreach group {0 1 2 3} {
  set next [expr {($group + 1) % 4}]
  if {[info exists last($group)] && [info exists first($next)]} {
    set spacing [expr {$first($next) - $last($group) + ($next == 0 ? $period : 0.0)}]
    puts [format "spacing group %d to %d: %.3f ns" $group $next [expr {$spacing / 1000.0}]]
    if {$worst_spacing eq "" || $spacing < [lindex $worst_spacing 0]} {
      set worst_spacing [list $spacing "group $group to $next"]
    }
    if {$spacing < $spacing_limit} {
      lappend failures [format "group %d to %d %.1f ps apart" $group $next $spacing]
    }
  }
  if {[info exists spread($group)]} {
    if {$worst_spread eq "" || $spread($group) > [lindex $worst_spread 0]} {
      set worst_spread [list $spread($group) "group $group"]
    }
    if {$spread($group) > $spread_limit} {
      lappend failures [format "group %d spreads %.1f ps" $group $spread($group)]
    }
  }
}
if {[llength $stray]} {
  lappend failures "[llength $stray] flops on no group tree (first [lindex $stray 0])"
}

foreach failure $failures {
  puts "  $failure"
}
set counts [lmap group {0 1 2 3} { llength [dict get $group_flops $group] }]
set summary "flops per group [join $counts /]"
if {$worst_spacing ne ""} {
  append summary [format ", spacing %.3f ns (%s), at least %.1f" \
    [expr {[lindex $worst_spacing 0] / 1000.0}] [lindex $worst_spacing 1] [expr {$spacing_limit / 1000.0}]]
}
if {$worst_spread ne ""} {
  append summary [format ", spread %.1f ps (%s), at most %.0f" [lindex $worst_spread 0] [lindex $worst_spread 1] $spread_limit]
}
append summary ", $wires"
report_result $check_name $summary [expr {[llength $failures] == 0}]

exit [expr {[llength $failures] == 0 ? 0 : 1}]

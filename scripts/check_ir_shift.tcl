source [file join [file dirname [info script]] check_common.tcl]

set check_name check_ir_shift
set drop_limit 3.0         ;# percent of the supply
set flop_activity 0.5      ;# toggles per shift clock cycle
set sram_shift_mw 0.2
set bump_pitch 50.0        ;# um
set work_dir $::env(CHECK_WORK)
file mkdir $work_dir

if {[catch {
  load_design $::env(CHECK_CORNER)
  set wires [load_parasitics]
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  cannot_run $check_name $message
}
set block [ord::get_db_block]

# ACTIVITY
# Each scan flop toggles on half of its group's shift clock cycles, and so
# does each scan input. The tester holds every other input. Clock nets take
# their activity from the clocks themselves. Activities are given as
# densities (toggles per ps), since -activity here counts against the
# fastest clock whatever -clock names.
report_worst_slack -max > /dev/null
set shift_period [get_property [get_clocks shift_clk0] period]
set density [expr {$flop_activity / $shift_period}]
set_power_activity -input -density 0.0
set_power_activity -input_ports [get_ports scan_in*] -density $density -duty 0.5
set toggled 0
foreach inst [$block getInsts] {
  if {[mux_group [$inst getName]] < 0} {
    continue
  }
  set walk [walk_clock_tree [[$inst findITerm Y] getNet]]
  set outputs {}
  foreach flop [dict get $walk sinks] {
    foreach pin [get_pins -quiet $flop/Q*] {
      lappend outputs $pin
    }
  }
  if {[llength $outputs]} {
    set_power_activity -pins $outputs -density $density -duty 0.5
    incr toggled [llength $outputs]
  }
}
if {$toggled == 0} {
  cannot_run $check_name "no flop outputs found on the group clock trees"
}

# POWER
# Each SRAM takes its own Liberty power and the shift estimate on top.
set design_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set own [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $sram_shift_mw * 1e-3}]
  incr macro_count
}
set total_mw [expr {$design_power * 1e3 + $macro_count * $sram_shift_mw}]

# WIRE RESISTANCE
# The kit gives M8 and M9 no resistance, and the grid analysis refuses to run
# without one.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# BUMPS
# The flow's feed points where given (lines of net, x and y in um: the
# points under each bump that sign-off's configuration uses too); otherwise
# bump centres on a 50 um array over the die, VDD and VSS alternating in a
# checkerboard.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bumps {}
if {[info exists ::env(CHECK_BUMPS)] && $::env(CHECK_BUMPS) ne ""} {
  set file [open [need_file $::env(CHECK_BUMPS)]]
  foreach line [split [read $file] "\n"] {
    regsub {#.*$} $line "" line
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      close $file
      cannot_run $check_name "unreadable bump line '$line'"
    }
    lappend bumps $line
  }
  close $file
  set bump_source [file tail $::env(CHECK_BUMPS)]
} else {
  set die [$block getDieArea]
  set columns [expr {max(1, int(([$die dx] / double($dbu)) / $bump_pitch))}]
  set rows [expr {max(1, int(([$die dy] / double($dbu)) / $bump_pitch))}]
  set left [expr {[$die xMin] / double($dbu) + ([$die dx] / double($dbu) - ($columns - 1) * $bump_pitch) / 2}]
  set bottom [expr {[$die yMin] / double($dbu) + ([$die dy] / double($dbu) - ($rows - 1) * $bump_pitch) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$left + $column * $bump_pitch}] [expr {$bottom + $row * $bump_pitch}]]
    }
  }
  set bump_source "a ${columns} x ${rows} array"
}

# The supply is the corner's nominal voltage, from its flop library.
set supply ""
foreach liberty [liberty_files $::env(CHECK_CORNER)] {
  if {[string match *_SEQ_RVT_* $liberty]} {
    set file [open $liberty]
    regexp {nom_voltage\s*:\s*([0-9.]+)} [read $file] -> supply
    close $file
  }
}
if {$supply eq ""} {
  cannot_run $check_name "no nominal voltage in the libraries"
}

# Each point feeds its net at the nearest point of that net's M9 straps.
set m9 [[ord::get_db_tech] findLayer M9]
set worst_snap 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    cannot_run $check_name "no net $net_name"
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    cannot_run $check_name "$net_name has no M9 straps"
  }
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources($net_name) [file join $work_dir $net_name.sources]
  set file [open $sources($net_name) w]
  set count($net_name) 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net_name} {
      continue
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set best ""
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set cx [expr {min(max($px, $x0), $x1)}]
      set cy [expr {min(max($py, $y0), $y1)}]
      set distance [expr {hypot($cx - $px, $cy - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        if {$x1 - $x0 < $y1 - $y0} {
          set best [list $distance [expr {($x0 + $x1) / 2}] $cy]
        } else {
          set best [list $distance $cx [expr {($y0 + $y1) / 2}]]
        }
      }
    }
    lassign $best distance sx sy
    set worst_snap [expr {max($worst_snap, $distance / double($dbu))}]
    puts $file [format "%.3f, %.3f, 1.6, %.4f" [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] $voltage]
    incr count($net_name)
  }
  close $file
  if {$count($net_name) == 0} {
    cannot_run $check_name "no bump on $net_name"
  }
}

# ANALYSIS
set failures {}
set figures {}
foreach net_name {VDD VSS} {
  if {[catch {
    tee -quiet -variable grid_report [list analyze_power_grid -net $net_name -vsrc $sources($net_name) \
      -voltage_file [file join $work_dir $net_name.voltage.csv]]
  } message]} {
    cannot_run $check_name "analysis of $net_name failed: $message"
  }
  puts $grid_report
  if {![regexp -line {Worstcase IR drop:\s*(\S+)\s*(\S*)} $grid_report -> drop unit]} {
    cannot_run $check_name "no worst drop for $net_name in the analysis report"
  }
  set drop_volts [expr {$drop * ($unit eq "mV" ? 1e-3 : ($unit eq "uV" ? 1e-6 : 1.0))}]
  set percent [expr {100.0 * $drop_volts / $supply}]
  lappend figures [format "%s %.2f%% (%.1f mV, %d feed points)" $net_name $percent [expr {$drop_volts * 1e3}] $count($net_name)]
  if {$percent > $drop_limit} {
    lappend failures $net_name
  }
}

set summary [format "%s, at most %.1f%%; %.3f mW with %d flop outputs at %.1f toggles a shift cycle and %d SRAMs at +%.1f mW, %s; feed points from %s, each within %.1f um of a strap" \
  [join $figures ", "] $drop_limit $total_mw $toggled $flop_activity $macro_count $sram_shift_mw $wires $bump_source $worst_snap]
report_result $check_name $summary [expr {[llength $failures] == 0}]
exit [expr {[llength $failures] == 0 ? 0 : 1}]

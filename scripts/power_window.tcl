source [file join [file dirname [info script]] check_common.tcl]

set check_name power_window_[file rootname [file tail $::env(POWER_VCD)]]
set clock_port $::env(POWER_CLOCK)

# Activity comes only from the window's trace, at the typical corner as for
# the sign-off power figure. A clock defined on a port would override the
# trace on every pin of its tree, gated or not, so only a virtual clock is
# defined, which the trace reader needs. Port loads and drivers are those of
# the functional constraints.
if {[catch {
  load_design tt
  set wires [load_parasitics]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5.0 [all_outputs]
  create_clock -name trace_clock -period 909
  read_vcd -scope $::env(POWER_SCOPE) [need_file $::env(POWER_VCD)]
} message]} {
  cannot_run $check_name $message
}

# WINDOW
# The clock must toggle in the trace, or every figure below is leakage alone.
lassign [get_property [get_ports $clock_port] activity] density duty origin
if {$origin ne "vcd" || $density <= 0.0} {
  cannot_run $check_name "$clock_port has no edges in [file tail $::env(POWER_VCD)] ($density $origin)"
}

proc net_name {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  return [string map {\\ {}} [get_full_name $net]]
}

# INSTANCES
# One row per leaf instance, in the sign-off power table's columns, and
# the transition densities at the clock and output pins of every register
# and clock gate.
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sequential [open $::env(POWER_SEQUENTIAL) w]
puts $sequential "instance\tcell\tclock_net\toutput_net\tclock_density\toutput_density"
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  if {[regexp {^(DFF|SDF|ICG)} $cell]} {
    set clock [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
    set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $clock] == 1 && [llength $output] == 1} {
      puts $sequential [join [list $name $cell [net_name $clock] [net_name $output] \
        [lindex [get_property $clock activity] 0] [lindex [get_property $output activity] 0]] \t]
    }
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      incr unannotated
    }
  }
}
close $table
close $sequential

set share [expr {100.0 * $unannotated / max($pins, 1)}]
puts [format "%s: %s %.3f GHz in the trace, %d of %d pins (%.2f%%) without trace activity, %s %s" \
  $check_name $clock_port [expr {$density / 2e9}] $unannotated $pins $share $wires \
  [expr {$share <= $::env(POWER_UNANNOTATED_PERCENT) ? "PASS" : "FAIL"}]]
exit [expr {$share <= $::env(POWER_UNANNOTATED_PERCENT) ? 0 : 1}]

source [file join [file dirname [info script]] check_common.tcl]

set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
set corner [string tolower $::env(CHECK_CORNER)]
set check_name check_timing_models_${mode}_$corner
set work $::env(CHECK_WORK)

# CONSTRAINTS
# The model was written from the mode's constraints without the port
# driving cells, so the flat run drops them too and both see ideal slews
# at the ports.
if {[catch {
  file mkdir $work
  set file [open [need_file $sdc]]
  set text [read $file]
  close $file
  set kept {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  set model_sdc $work/${mode}_$corner.sdc
  set file [open $model_sdc w]
  puts $file [join $kept "\n"]
  close $file
  need_file $::env(CHECK_MODEL)
} message]} {
  cannot_run $check_name $message
}

if {[catch {
  load_design $corner
  set wires [load_parasitics]
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max > /dev/null
} message]} {
  cannot_run $check_name $message
}

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# A clock's port: its own source, or for a generated clock the port of
# the master clock that reaches the inputs of its source cell, such as
# the clock pin of a clock gate.
proc clock_port {clock} {
  set names {}
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend names [get_full_name $source]
      continue
    }
    foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
      set paths [[lindex [$input vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [[$paths next] tag] -> master]} {
          foreach master_source [get_property [get_clocks $master] sources] {
            if {[get_property $master_source is_port]} {
              lappend names [get_full_name $master_source]
            }
          }
        }
      }
      $paths finish
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] != 1} {
    error "clock [get_full_name $clock] reaches the block from [llength $names] clock ports"
  }
  return [lindex $names 0]
}

# FLAT TIMING
# For each input, the setup and hold constraint at the port against the
# clock at its port: the data delay from the port, less the capturing
# clock's latency, plus the library's setup or hold margin. For each
# output, the arrival from the launching clock edge at its port, clock
# latency included. Delays from an input through to an output are
# written as well. Uncertainty is left out, as in the model.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}

set lines {}
set clock_port_of [dict create]
if {[catch {
  foreach clock [all_clocks] {
    dict set clock_port_of [get_full_name $clock] [clock_port $clock]
  }
  set ports [dict create]
  set data_inputs {}
  foreach object [get_ports *] {
    set port [get_full_name $object]
    dict set ports $port $object
    if {[get_property $object direction] eq "input" && $port ni $clock_ports} {
      lappend data_inputs $object
    }
  }
  foreach port [lsort [dict keys $ports]] {
    set object [dict get $ports $port]
    set direction [get_property $object direction]
    lappend lines "port $port $direction"
    if {$direction eq "output"} {
      lappend lines "load $port [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $object max]]]"
    }
  }

  # All data inputs go into one search for each transition, because a
  # search from a single port costs nearly as much as one from all of them.
  # The inputs are registered at the edge, so the 100 paths kept for each
  # end point reach every port that feeds it.
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $data_inputs -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint]
    foreach end $ends {
      set side [$end min_max]
      set start [lindex [get_property $end points] 0]
      set port [get_full_name [$start pin]]
      set arrival [expr {[$end data_arrival_time] - [$start arrival]}]
      if {[$end is_check] && ![$end is_path_delay] && [$end target_clk] ne "NULL"} {
        set clock [get_full_name [$end target_clk]]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {$side eq "max"} {
          set constraint [expr {$arrival - $latency + $margin}]
          set kind setup
        } else {
          set constraint [expr {$latency + $margin - $arrival}]
          set kind hold
        }
        lappend lines "input $port [dict get $clock_port_of $clock] $clock $kind $edge [ps $constraint]"
      } elseif {[get_property [$end pin] is_port]} {
        set output [get_full_name [$end pin]]
        set through_edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        lappend lines "through $port $output $side $through_edge [ps $arrival]"
      }
    }
  }

  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_to [all_outputs] -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint]
    foreach end $ends {
      set start [lindex [get_property $end points] 0]
      if {[get_property [$start pin] is_port]} {
        continue
      }
      # The launching clock edge stands in the start point's tag.
      if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$start tag] -> clock mark]} {
        error "no launching clock in the tag of [get_full_name [$start pin]]"
      }
      set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set delay [expr {[$end data_arrival_time] - $launch}]
      lappend lines "output [get_full_name [$end pin]] [dict get $clock_port_of $clock] $clock [$end min_max] $edge [ps $delay]"
    }
  }
  lappend lines end
  set flat $work/flat_${mode}_$corner.txt
  set file [open $flat w]
  puts $file [join $lines "\n"]
  close $file
} message]} {
  cannot_run $check_name $message
}

# COMPARISON
set status [catch {
  exec python3 [file join [file dirname [info script]] timing_models.py] --model $::env(CHECK_MODEL) --flat $flat --sdc $model_sdc \
    --name $check_name --tolerance $::env(CHECK_TOLERANCE) --wires $wires --report $work/compare_${mode}_$corner.txt
} output options]
puts [string map {"\nchild process exited abnormally" ""} $output]
if {$status} {
  set code [lindex [dict get $options -errorcode] 0]
  exit [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 2}]
}

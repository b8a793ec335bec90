source [file join [file dirname [info script]] check_common.tcl]

set check_name hold_buffer_paths_$::env(CHECK_SCENE)
set buffer_pattern {hold[0-9]*}

if {[catch {
  load_design $::env(CHECK_CORNER)
  set wires [load_parasitics]
  read_sdc [need_file $::env(CHECK_SDC)]
  set_propagated_clock [all_clocks]
  report_worst_slack -min > /dev/null
} message]} {
  cannot_run $check_name $message
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The timer names instances without the escapes that the database keeps.
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst {name} {
  set name [string map {\\ {}} $name]
  if {[dict exists $::inst_by_name $name]} {
    return [dict get $::inst_by_name $name]
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock net of a flop or SRAM, and whether a clock gate drives it.
proc leaf {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
      return [list [$net getName] $gated]
    }
  }
  return {- 0}
}

# ENDS
# Pins that a buffer's output reaches through repeaters alone. A load that
# is logic is followed on to the timing ends behind it.
proc buffer_ends {inst} {
  set ends {}
  set open [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $open]} {
    set open [lassign $open net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_repeater $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend open [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend ends [list pin [pin_name $iterm]]
      } else {
        foreach pin [get_fanout -from [get_pins [string map {\\ {}} [pin_name $iterm]]] -endpoints_only -flat] {
          set name [get_full_name $pin]
          lappend ends [list [expr {[string first / $name] < 0 ? "port" : "pin"}] $name]
        }
      }
    }
  }
  lsort -unique $ends
}

proc end_kind {type name} {
  if {$type eq "port"} {
    return output_port
  }
  set inst [find_inst [file dirname $name]]
  set pin [file tail $name]
  if {$inst eq "NULL"} {
    return unknown
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[string match SDFH* [$master getName]]} {
    return [expr {$pin eq "SI" ? "scan_link" : "functional"}]
  }
  if {[$master isSequential]} {
    return functional
  }
  # Logic reported as an end is where a constant of the mode stops the
  # fanout.
  if {[$master getType] eq "CORE"} {
    return blocked
  }
  return unknown
}

# RESULTS
# One line per buffer and end: the end's worst hold path in this scene,
# its slack and start, and the clock nets at both of its ends.
if {[catch {
  set file [open $::env(HOLD_PATHS_OUT) w]
  puts $file [join {buffer master area end end_kind end_leaf end_gated start start_kind start_leaf start_gated slack} "\t"]
  set buffers 0
  foreach inst [$block getInsts] {
    if {![string match $buffer_pattern [$inst getName]]} {
      continue
    }
    incr buffers
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set ends [buffer_ends $inst]
    if {![llength $ends]} {
      puts $file [join [list [$inst getName] [$master getName] $area - none - 0 - - - 0 -] "\t"]
      continue
    }
    foreach end $ends {
      lassign $end type name
      set kind [end_kind $type $name]
      set end_leaf {- 0}
      if {$type eq "port"} {
        set object [get_ports $name]
      } else {
        set object [get_pins [string map {\\ {}} $name]]
        set end_inst [find_inst [file dirname $name]]
        if {$end_inst ne "NULL"} {
          set end_leaf [leaf $end_inst]
        }
      }
      set path [lindex [find_timing_paths -to $object -path_delay min] 0]
      if {$path eq ""} {
        puts $file [join [list [$inst getName] [$master getName] $area $name $kind {*}$end_leaf - - - 0 -] "\t"]
        continue
      }
      set start_pin [get_property $path startpoint]
      set start [get_full_name $start_pin]
      set start_leaf {- 0}
      if {[string first / $start] < 0} {
        set start_kind input_port
      } else {
        set start_inst [find_inst [file dirname $start]]
        if {$start_inst eq "NULL"} {
          set start_kind unknown
        } elseif {[[$start_inst getMaster] isBlock]} {
          set start_kind sram
          set start_leaf [leaf $start_inst]
        } elseif {[[$start_inst getMaster] isSequential]} {
          set start_leaf [leaf $start_inst]
          set start_kind [expr {[lindex $start_leaf 1] ? "gated_flop" : "ungated_flop"}]
        } else {
          set start_kind unknown
        }
      }
      puts $file [join [list [$inst getName] [$master getName] $area $name $kind {*}$end_leaf \
        $start $start_kind {*}$start_leaf [format %.2f [get_property $path slack]]] "\t"]
    }
  }
  close $file
} message]} {
  cannot_run $check_name $message
}

puts "$check_name: $buffers buffers named $buffer_pattern traced, $wires"

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram_256x128 fakeram7_256x32}

# The sequential libraries are the checks' own copies without the ICG arc
# condition that OpenSTA misreads (scripts/checks.mk).
proc liberty_files {corner} {
  set corner [string toupper $corner]
  if {$corner ni {SS FF TT}} {
    error "unknown corner $corner"
  }
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::env(CHECK_SEQ_LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  # The SRAM views are typical only and serve every corner.
  foreach macro $::macro_names {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc lef_files {} {
  set files [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::macro_names {
    lappend files $::platform_dir/lef/$macro.lef
  }
  return $files
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

# DESIGN
# A layout comes as DEF, since the router's own database is not readable
# here. A netlist alone serves the small test cases.
proc load_design {corner} {
  foreach lef [lef_files] {
    read_lef [need_file $lef]
  }
  foreach liberty [liberty_files $corner] {
    read_liberty [need_file $liberty]
  }
  if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_def [need_file $::env(CHECK_DEF)]
  } else {
    read_verilog [need_file $::env(CHECK_NETLIST)]
    link_design $::env(CHECK_TOP)
  }
}

# PARASITICS
# A file name is read as SPEF; "extract" extracts the routed wires here
# (ASAP7 has one set of extraction rules for every corner); "placement"
# estimates wires from the placed layout; "none" leaves them out (netlist
# cases only). Returns the words for the result line.
proc load_parasitics {} {
  set parasitics $::env(CHECK_PARASITICS)
  switch -- $parasitics {
    none {
      return "no wires"
    }
    placement {
      source $::platform_dir/setRC.tcl
      estimate_parasitics -placement
      return "wires estimated from placement"
    }
    extract {
      # The extractor keeps its results in the database; the timer sees
      # them only once they are written out and read back as SPEF.
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file [need_file $::platform_dir/rcx_patterns.rules]
      set spef [file join [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "/tmp"}] extracted_[pid].spef]
      file mkdir [file dirname $spef]
      write_spef $spef
      read_spef $spef
      file delete $spef
      return "wires extracted"
    }
    default {
      read_spef [need_file $parasitics]
      return "wires from [file tail $parasitics]"
    }
  }
}

# CLOCK TREES
# Group of a clock mux instance, or -1 for any other instance.
proc mux_group {name} {
  if {[regexp {^u_test_clocks[./]u_group_mux(\d)[./]u_mux$} $name -> group]} {
    return $group
  }
  if {[regexp {^u_test_clocks[./]u_ring_mux[./]u_mux$} $name]} {
    return 3
  }
  return -1
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}]
}

# Flops and pins below a clock net, through buffers, inverters, clock gates
# and the clock muxes' clock inputs. Any other load ends the walk there.
proc walk_clock_tree {net} {
  set sinks {}
  set pins {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      lappend pins [$inst getName]/$pin
      set next ""
      if {[is_flop $inst]} {
        if {$pin eq "CLK"} {
          lappend sinks [$inst getName]
        }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        if {$pin eq "CLK"} {
          set next GCLK
        }
      } elseif {[mux_group [$inst getName]] >= 0} {
        if {$pin in {A1 B1}} {
          set next Y
        }
      } else {
        set inputs 0
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            incr inputs
          } elseif {[$other isOutputSignal]} {
            lappend outputs [[$other getMTerm] getName]
          }
        }
        if {$inputs == 1 && [llength $outputs] == 1} {
          set next [lindex $outputs 0]
        }
      }
      if {$next ne ""} {
        lappend pins [$inst getName]/$next
        lappend queue [[$inst findITerm $next] getNet]
      }
    }
  }
  return [dict create sinks $sinks pins $pins]
}

# The smallest set_max_transition -clock_path value in an SDC, or empty.
proc clock_path_slew_limit {sdc} {
  set file [open [need_file $sdc]]
  set text [read $file]
  close $file
  set limit ""
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    regsub {#.*$} $line "" line
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path\M} $line]} {
      continue
    }
    regsub -all {\[[^\]]*\]} $line "" bare
    foreach word [lrange $bare 1 end] {
      if {[string is double -strict $word]} {
        if {$limit eq "" || $word < $limit} {
          set limit $word
        }
        break
      }
    }
  }
  return $limit
}

# RESULTS
proc report_result {name figure passed} {
  puts "$name: $figure [expr {$passed ? "PASS" : "FAIL"}]"
}

proc cannot_run {name message} {
  puts "$name: cannot run, [string map {"\n" " "} $message] FAIL"
  exit 2
}

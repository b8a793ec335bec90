# CLOCK TREES
# The four group trees and the ring tree start at their muxes. Latencies
# here are late rising arrivals, counted from the mux output, so a tree
# reads the same under pclk and under its shift clock. With several
# scenes loaded the timer gives the latest of them.
set tree_roots {
  u_test_clocks.u_group_mux0.u_mux
  u_test_clocks.u_group_mux1.u_mux
  u_test_clocks.u_group_mux2.u_mux
  u_test_clocks.u_group_mux3.u_mux
  u_test_clocks.u_ring_mux.u_mux
}
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Register and SRAM clock pins and clock gates below a root, through the
# buffers, inverters and gates of the tree.
proc tree_sinks {block root} {
  set registers {}
  set gates {}
  set open [list [[[$block findInst $root] findITerm Y] getNet]]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend open [$output getNet]
          }
        }
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
          set gated [[$inst findITerm GCLK] getNet]
          if {$gated ne "NULL"} {
            lappend open $gated
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
  }
  list $registers $gates
}

proc pin_arrival {inst pin} {
  get_property [get_pins "[string map {\\ {}} [$inst getName]]/$pin"] arrival_max_rise
}

proc tree_latencies {block root} {
  lassign [tree_sinks $block $root] registers gates
  set start [pin_arrival [$block findInst $root] Y]
  set latencies {}
  foreach iterm $registers {
    lappend latencies [expr {[pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]] - $start}]
  }
  return $latencies
}

proc insertion_delay {block root} {
  set latencies [tree_latencies $block $root]
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

proc report_trees {block path} {
  set file [open $path w]
  puts $file [format "%-36s %7s %8s %8s %8s" tree sinks "min ps" "mean ps" "max ps"]
  foreach root $::tree_roots {
    set latencies [lsort -real [tree_latencies $block $root]]
    puts $file [format "%-36s %7d %8.1f %8.1f %8.1f" $root [llength $latencies] \
      [lindex $latencies 0] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $latencies end]]
  }

  # SRAM clock pins, each behind its wrapper's gate on its group's tree.
  puts $file "\n[format "%-48s %-36s %8s" "SRAM clock pin" tree "ps"]"
  foreach root $::tree_roots {
    lassign [tree_sinks $block $root] registers gates
    set start [pin_arrival [$block findInst $root] Y]
    foreach gate $gates {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
          puts $file [format "%-48s %-36s %8.1f" "[$inst getName]/[[$iterm getMTerm] getName]" $root \
            [expr {[pin_arrival $inst [[$iterm getMTerm] getName]] - $start}]]
        }
      }
    }
  }
  close $file
}

# Worst setup and hold slack of every scene.
proc scene_slack {scene delay} {
  with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format slack_only }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc report_scenes {path} {
  set file [open $path w]
  puts $file [format "%-14s %10s %10s" scene "setup ps" "hold ps"]
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    puts $file [format "%-14s %10s %10s" $scene [scene_slack $scene max] [scene_slack $scene min]]
  }
  with_output_to_variable total { report_tns -digits 1 }
  puts $file "\nsetup $total"
  with_output_to_variable total { report_tns -min -digits 1 }
  puts $file "hold $total"
  close $file
}

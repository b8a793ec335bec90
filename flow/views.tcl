set ::libraries_only 1
source flow/setup.tcl

set top $::env(DESIGN_TOP)
set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)

read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LEF ABSTRACT
# The southeast keep-out belongs to the SoC's sensors, which are wired on
# M1 to M4, so the abstract must leave those layers open there. The
# floorplan's obstructions that kept the router out would be written as
# OBS and close it, so they are removed here before the abstract is
# written (the database is not saved).
if {$step eq "abstract"} {
  set keepout_layers {M1 M2 M3 M4}
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $keepout_layers} {
      set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {$keepout eq ""} {
    error "views: no obstruction marks the keep-out"
  }

  write_abstract_lef $views/$top.lef

  # The written file is read back: every port must have its pin, and any
  # M1 to M4 shape that overlaps the keep-out fails the step.
  lassign $keepout left bottom right upper
  set lef [open $views/$top.lef]
  set layer ""
  set pins 0
  set low_shapes 0
  set inside 0
  while {[gets $lef line] >= 0} {
    set words [string map {";" ""} $line]
    switch [lindex $words 0] {
      PIN {
        incr pins
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$layer ni $keepout_layers} {
          continue
        }
        incr low_shapes
        lassign [lrange $words end-3 end] x1 y1 x2 y2
        if {min($x1, $x2) < $right && max($x1, $x2) > $left && min($y1, $y2) < $upper && max($y1, $y2) > $bottom} {
          puts "views: $layer shape $x1 $y1 $x2 $y2 lies in the keep-out"
          incr inside
        }
      }
    }
  }
  close $lef

  set ports [llength [$block getBTerms]]
  puts "views: $pins pins in the abstract for $ports ports"
  puts "views: keep-out [join $keepout { }] um, $low_shapes M1-M4 shapes in the abstract, $inside of them in the keep-out"
  if {$pins != $ports} {
    error "views: the abstract's pins differ from the layout's ports"
  }
  if {$inside > 0} {
    error "views: the abstract covers the keep-out on M1 to M4"
  }
}

# PARASITICS
# The platform's rules hold a single model, so both corners extract the
# same values. Each corner still gets a file of its own for the hand-off.
if {$step eq "parasitics"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${top}_$::env(VIEW_CORNER).spef
}

# TIMING MODEL
# One corner and one mode a session, since with several corners loaded a
# view takes the slow clock-to-output. The parasitics come first, because
# the port budgets in the constraints count from the extracted clock
# arrivals.
if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  if {$corner eq "ss"} {
    set corner_liberty $liberty_files
  } else {
    set corner_liberty $fast_liberty_files
  }
  foreach liberty $corner_liberty {
    read_liberty $liberty
  }
  read_spef $views/${top}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  # The layout tool's own settings for the models come from the make
  # include.
  if {[info exists ::env(VIEW_SETTINGS)]} {
    source $::env(VIEW_SETTINGS)
  }

  write_timing_model -library_name ${top}_${mode}_$corner $views/${top}_${mode}_$corner.lib
  report_checks -path_delay max -digits 1 -format end > $::env(VIEW_REPORT)
}

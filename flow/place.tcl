source flow/setup.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the edge.
buffer_ports -inputs -outputs

# Ports that meet only kit cells under dont_touch (the clock muxes, the
# reset synchronizers, the shift phase flops) are left bare by
# buffer_ports, so they get their buffers here. scan_en and test_mode are
# constant in every mode and get a buffer tree in repair instead, and the
# scan ports get theirs when the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

proc buffered {net} {
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    return 0
  }
  string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [buffered $net]
      || [string match scan_in* $name] || [string match scan_out* $name] || $name in {scan_en test_mode}} {
    continue
  }
  set base [string map {\[ {} \] {}} $name]
  set master [$db findMaster [expr {$name in {pclk ring_clk scan_clk} ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]]
  set buffer [odb::dbInst_create $block $master ${base}_port_buffer]
  set inner [odb::dbNet_create $block ${base}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      reconnect $iterm $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      reconnect $iterm $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  puts "port buffers: $name"
}
global_connect

# GLOBAL PLACEMENT
# Timing-driven under the functional constraints, so the derates and the
# uncertainty of pclk count from the start.
# Timing-driven placement's own repair can take out a port buffer (it took
# vin_r_valid's once), so the port buffers are held until it is done.
set port_buffers [get_cells -quiet -regexp {(input|output)[0-9]+}]
set_dont_touch $port_buffers
global_placement -timing_driven -density 0.60
run_hook global_placement
unset_dont_touch $port_buffers

# REPAIR
estimate_parasitics -placement
repair_design
run_hook repair_design
repair_timing -setup
run_hook repair_timing

# LEGALISATION
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set reports $::env(STAGE_DIR)
report_worst_slack -max -digits 1 > $reports/worst_slack.txt
report_tns -digits 1 >> $reports/worst_slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# SAVE
write_db $reports/$::env(DESIGN_TOP).odb
write_def $reports/$::env(DESIGN_TOP).def
write_verilog $reports/$::env(DESIGN_TOP).v

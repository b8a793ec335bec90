# The libraries of the slow corner, as synthesis and layout read them.
set ::libraries_only 1
source flow/setup.tcl

if {[lindex $argv 0] eq "libraries"} {
  puts [join $liberty_files "\n"]
  exit
}

# The placed netlist against the RTL in functional mode: scan_en held low,
# so the swapped flops load D. Every clock is named, and with three of them
# the pulse guards are off, so glitches and crossings are left to the
# crossing checks. An x that the RTL reads past an array's end may take any
# value.
# Two netlists of one synthesis script pair their registers by name, so
# they need no hints and no reference; tools/previous_names.py first gives
# the release netlist's per-entry registers their previous release's names.
set netlists [expr {[lindex $argv 0] eq "netlists"}]
puts "input_paths:"
if {$netlists} {
  puts "  - 'in/previous.v'"
  puts "  - 'in/netlist.v'"
} else {
  puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
  puts "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
}
puts "verilog_design1_top: $::env(DESIGN_TOP)"
puts "verilog_design2_top: $::env(DESIGN_TOP)"
puts "liberty_files: \[[join $liberty_files {, }]\]"
puts "mode: replace"
puts "golden_x: dont_care"
puts "coarse_cells: [expr {$netlists ? false : true}]"
puts "clock: \[pclk, ring_clk, scan_clk\]"
puts "control_rule: off"
puts "constants: {scan_en: 0}"
# The inferred clock gates are compared as the enables that they replace.
if {!$netlists} {
  puts "hints: \['in/stages'\]"
}
puts "clock_gates: as_enables"
puts "threads: $::env(THREADS)"
puts "budget_wall_s: 1800"
puts "report_json: report.json"
puts "log_file: eqcheck.log"

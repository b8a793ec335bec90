# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# CASE_SEQ_LIB can name the sequential library with the ICG arcs mended
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
if {[info exists ::env(CASE_SEQ_LIB)]} {
  set seq_lib [file normalize $::env(CASE_SEQ_LIB)]
}
foreach liberty [list \
    $seq_lib \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz] {
  read_liberty $liberty
}

# DESIGN
# OpenROAD links into its database, which needs the technology and cell LEF
if {[info commands read_lef] ne ""} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
}
set case_dir [file dirname [file dirname [file normalize [info script]]]]
read_verilog $case_dir/icg_case.v
link_design $::env(CASE_TOP)
read_sdc $case_dir/constraints/$::env(CASE_SDC).sdc
# Ideal wires, clocks propagated as sign-off times them
set_propagated_clock [all_clocks]

# Settings under trial, as Tcl
if {[info exists ::env(CASE_TCL)]} {
  eval $::env(CASE_TCL)
}

# CONSTANTS AND DISABLED ARCS
foreach pin {u_icg/CLK u_icg/ENA u_icg/SE u_icg/GCLK u_capture/SE u_capture/CLK} {
  puts "constant $pin: [sta::pin_sim_logic_value [get_pins $pin]]"
}
report_disabled_edges

# CLOCK ARRIVALS
report_clock_properties
foreach pin {u_icg/CLK u_icg/GCLK u_capture/CLK} {
  set object [get_pins $pin]
  set clocks [lmap clock [get_property $object clocks] { get_name $clock }]
  set line "arrival $pin clocks={$clocks}"
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    append line " $property=[get_property $object $property]"
  }
  puts $line
}

# PATHS THROUGH THE GATE
puts "== setup to the gated flop"
report_checks -to u_capture/D -path_delay max -format full_clock_expanded
puts "== hold to the gated flop"
report_checks -to u_capture/D -path_delay min -format full_clock_expanded
puts "== from the gated flop"
report_checks -from u_capture/CLK -path_delay max -format full_clock_expanded
puts "== gating checks"
report_checks -to u_icg/ENA -path_delay min_max
puts "== unconstrained"
check_setup -verbose
report_checks -unconstrained -to u_capture/D -path_delay max

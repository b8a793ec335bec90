# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach name {SEQ_RVT_SS_nldm_220123.lib AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz
              OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  lappend liberty_files $lib_dir/asap7sc7p5t_$name
}
if {[info exists ::env(CASE_SEQ_LIB)]} {
  lset liberty_files 0 [file normalize $::env(CASE_SEQ_LIB)]
}
foreach liberty $liberty_files {
  read_liberty $liberty
}

# DESIGN
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
set case_dir [file dirname [file dirname [file normalize [info script]]]]
read_verilog $case_dir/icg_case.v
link_design $::env(CASE_TOP)

# MODES
# One scene a mode, as the block's flow sets them up
set modes $::env(CASE_MODES)
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $liberty_files
}
foreach mode $modes {
  read_sdc -mode $mode $case_dir/constraints/$mode.sdc
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ARRIVALS BY MODE
foreach mode $modes {
  set_mode $mode
  puts "== mode $mode"
  report_checks -to u_capture/D -path_delay max -format full_clock_expanded
}

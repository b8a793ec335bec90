# LIBRARIES AND DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach name {SEQ_RVT_SS_nldm_220123.lib AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz
              OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$name
}
set case_dir [file dirname [file dirname [file normalize [info script]]]]
read_verilog $case_dir/icg_case.v
link_design icg_shift_case
read_sdc $case_dir/constraints/shift_none.sdc
source $platform_dir/setRC.tcl

# FLOORPLAN
initialize_floorplan -die_area {0 0 12 12} -core_area {2.16 2.16 9.84 9.84} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# PLACEMENT
global_placement -skip_initial_place -density 0.6
detailed_placement
check_placement

# ROUTING
set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route -droute_end_iter 10 -verbose 0

# OUTPUT
set out_dir $case_dir/build
if {[info exists ::env(CASE_OUT)]} {
  set out_dir $::env(CASE_OUT)
}
file mkdir $out_dir
write_def $out_dir/icg_shift_case.def

# LIBRARIES
set ::libraries_only 1
source flow/setup.tcl

foreach liberty $liberty_files {
  read_liberty $liberty
}
set_thread_count $::env(THREADS)

# Scan flops come from the layout's swap. Clock gates are the wrappers'
# ICGx2 and the ones inferred below.
set_dont_use [concat $dont_use_cells SDF* ICGx1_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8*]

# CLOCK GATES
# Every register bank of four bits or more that shares an enable gets an
# ICGx2, at most sixteen flops behind each, so that a gate drives its
# flops directly from a leaf of its group's tree. The scan swap ties SE
# to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4 -max_bits 16

# REGISTERS
# Registers keep their names and polarity, and none are merged, so the
# equivalence checks and the scan swap find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(DESIGN_TOP) -parameter CANDIDATES=$::env(CANDIDATES) {*}$::env(RTL_FILES)
link_design

# An always-enabled clock gate would otherwise be dropped as a plain wire.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
set out $::env(SYNTH_DIR)
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(DESIGN_TOP).v

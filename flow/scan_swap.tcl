# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive, with SE on scan_en. SI
# loops back to the flop's own QN until the chains are stitched by
# location after global placement, so the load on QN is already the one
# that the chain will add. The flops of the shift clock generator and the
# two reset synchronizers stay plain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set kept {u_test_clocks.* u_prst_sync.* u_ring_rst_sync.*}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $kept {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    continue
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $master_name]]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Each of
# them opens on scan_en, so that the chains shift through it. The shift
# clock gates keep their own test enable.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_test_clocks.* [$inst getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getFirstOutput] ne "NULL"} {
    set tie [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
  incr gates
}

global_connect
puts "scan swap: $swapped flops, test enable of $gates clock gates on scan_en"

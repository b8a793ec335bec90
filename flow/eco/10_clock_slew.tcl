# CLOCK SLEW
# A tree buffer whose routed branch gives a load pin more than 56 ps of
# slew, close to the specification's 60 ps, takes the next drive strength,
# so that the repair below rebalances around it and its nets are routed
# again. The trees are built from BUFx12f alone.
set stronger {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set slew_step 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set index [lsearch $stronger $master]
  if {$index < 0 || $index == [llength $stronger] - 1 || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }
  }
  if {$worst > 56.0} {
    puts [format "eco: %s drives %.1f ps of slew, now %s" [$inst getName] $worst [lindex $stronger [expr {$index + 1}]]]
    replace_cell [$inst getName] [lindex $stronger [expr {$index + 1}]]
    incr slew_step
  }
}
puts "eco: $slew_step tree buffers made stronger for slew"

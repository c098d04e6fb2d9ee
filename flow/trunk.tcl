# Clock nets above the leaf level whose pins span more than 50 um carry the
# clock_trunk rule (flow/route.tcl). The tree builder's dummy loads are
# inverters, and a net with one is still above the leaf level.
proc trunk_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set upper 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || ![regexp {^(BUF|HB|ICG|CKINV|INV)} [$master getName]])} {
        set upper 0
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
    if {!$upper || [llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > 50.0} {
      lappend found $net
    }
  }
  return $found
}
proc trunk_rule {on} {
  set rule [expr {$on ? [[ord::get_db_block] findNonDefaultRule clock_trunk] : "NULL"}]
  foreach net $::trunk {
    $net setNonDefaultRule $rule
  }
}

# Signals and leaf clock nets use M2 to M7, and the clock nets above the leaf
# level M6 and M7, where the global router puts every clock net that drives
# no register clock pin.
proc flow_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M6-M7
}

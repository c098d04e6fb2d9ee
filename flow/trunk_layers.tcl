source flow/libraries.tcl
source flow/checks.tcl

# Share of each trunk-rule net's routed wire on M6 and M7. Every such net
# must run mostly there, since the rule widens it on those layers alone.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(TRUNK_SHARE_LIMIT_PCT)] ? $::env(TRUNK_SHARE_LIMIT_PCT) : 50.0}]

set decoder [odb::dbWireDecoder]
set checked 0
set below {}
set lowest 100.0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "trunk net [$net getName] has no routed wire"
  }
  set total 0
  set upper 0
  set last {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        set length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        incr total $length
        if {[[$decoder getLayer] getName] in {M6 M7}} {
          incr upper $length
        }
      }
      set last [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  if {$total == 0} {
    fail "trunk net [$net getName] has a wire of no length"
  }
  set share [expr {100.0 * $upper / $total}]
  set lowest [expr {min($lowest, $share)}]
  incr checked
  puts [format "trunk-layers: %-44s %6.1f um, %5.1f%% on M6 and M7" [$net getName] [ord::dbu_to_microns $total] $share]
  if {$share < $limit} {
    lappend below [$net getName]
  }
}
if {$checked == 0} {
  fail "no net carries the clock_trunk rule"
}
puts [format "trunk-layers: %d trunk-rule nets, lowest share on M6 and M7 %.1f%%, %d under %.0f%%" \
  $checked $lowest [llength $below] $limit]
if {[llength $below]} {
  fail "[llength $below] trunk-rule nets with under [format %.0f $limit]% of their wire on M6 and M7: [join $below { }]"
}

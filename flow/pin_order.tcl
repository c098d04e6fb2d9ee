source flow/libraries.tcl
source flow/checks.tcl

read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Each port is on the edge that its pin touches. West and east run from
# south to north, north and south from west to east, and a pin's offset is
# the distance of its centre from the die's south-west corner along the edge.
set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set touched {}
  if {[$box xMin] == [$die xMin]} { lappend touched west }
  if {[$box xMax] == [$die xMax]} { lappend touched east }
  if {[$box yMax] == [$die yMax]} { lappend touched north }
  if {[$box yMin] == [$die yMin]} { lappend touched south }
  if {[llength $touched] != 1} {
    fail "port $name touches [llength $touched] edges"
  }
  set edge [lindex $touched 0]
  if {$edge in {west east}} {
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  } else {
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  }
  dict lappend edges $edge [list [expr {$offset / $dbu}] $name [[$box getTechLayer] getName]]
}

set out [open $::env(PIN_ORDER) w]
puts $out "# edge index port layer offset_um"
dict for {edge pins} $edges {
  set index 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin offset name layer
    puts $out [format "%s %d %s %s %.3f" $edge $index $name $layer $offset]
    incr index
  }
  puts [format "pin order: %-5s %4d ports" $edge $index]
}
close $out

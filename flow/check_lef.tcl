source flow/libraries.tcl
source flow/checks.tcl

set lef $::env(LEF)
read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
read_lef -library $lef
set master [[ord::get_db] findMaster whitecap_cce]
if {$master eq "NULL"} {
  fail "$lef: no whitecap_cce macro"
}

# outline
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 ||
    [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "$lef: outline [$master getWidth] x [$master getHeight] differs from the die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
}

# pins, each on its port's layer and shape
proc shapes {boxes} {
  lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
set ports 0
set pins 0
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "port $name has no pin"
    continue
  }
  set expected [shapes [lmap bpin [$bterm getBPins] {concat {*}[$bpin getBoxes]}]]
  set found [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
  if {$expected ne $found} {
    lappend faults "pin $name at $found, port at $expected"
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {[$box getTechLayer] getName}]]
    puts "check lef: supply pin [$mterm getName] on $layers"
    if {$layers ne "M9"} {
      lappend faults "supply pin [$mterm getName] on $layers, not M9"
    }
    continue
  }
  incr pins
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend faults "pin [$mterm getName] is no port"
  }
}
if {$pins != $ports} {
  lappend faults "$pins signal pins for $ports ports"
}

# obstructions: signal layers covered whole, M8 straps, nothing on M9
set covered {}
set straps 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[regexp {^M[1-7]$} $layer] && [$box xMin] == 0 && [$box yMin] == 0 &&
      [$box xMax] == [$die dx] && [$box yMax] == [$die dy]} {
    lappend covered $layer
  } elseif {$layer eq "M8"} {
    incr straps
  } else {
    lappend faults "obstruction on $layer at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set covered [lsort -unique $covered]
if {$covered ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend faults "signal layers covered whole: $covered"
}
if {!$straps} {
  lappend faults "no M8 strap among the obstructions"
}

puts [format "check lef: outline %.3f x %.3f um, %d pins for %d ports, obstructions on %s and %d M8 straps" \
  [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}] [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}] \
  $pins $ports [join $covered ,] $straps]
if {[llength $faults]} {
  fail "$lef: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
puts "check lef: passed"

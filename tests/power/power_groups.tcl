# Writes each instance of a database with its group, for tests/power/
# power_groups.py: spare (the spare cells), scan_buffer (a buffer whose
# output feeds only scan inputs of scan flops, directly or through other
# such buffers), clock (drives a
# clock net), macro, sequential, physical (fill, taps, decaps), logic.
# DB: database; OUT: file of "instance group" lines.
read_db $::env(DB)
set block [ord::get_db_block]
set outputs [dict create]
foreach inst [$block getInsts] {
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
      dict set outputs [$inst getName] [$it getNet]
    }
  }
}
# scan buffers, to a fixed point
set scan [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $scan $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {![dict exists $outputs $name]} continue
    set ok 1
    set sinks 0
    foreach it [[dict get $outputs $name] getITerms] {
      if {[$it isOutputSignal]} continue
      incr sinks
      set sink [$it getInst]
      if {[string match SDF* [[$sink getMaster] getName]] && [[$it getMTerm] getName] eq "SI"} continue
      if {[dict exists $scan [$sink getName]]} continue
      set ok 0
      break
    }
    if {$ok && $sinks > 0} {
      dict set scan $name 1
      set changed 1
    }
  }
}
set counts [dict create]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[string match spare_g* $name]} {
    set group spare
  } elseif {[dict exists $scan $name]} {
    set group scan_buffer
  } elseif {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $outputs $name] && [[dict get $outputs $name] getSigType] eq "CLOCK"} {
    set group clock
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} {
    set group sequential
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $cell] || [dict exists $outputs $name] == 0} {
    set group physical
  } else {
    set group logic
  }
  dict incr counts $group
  puts $out "$name $group"
}
close $out
dict for {group count} $counts {
  puts "power groups: $group $count"
}

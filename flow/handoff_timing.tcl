proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# worst setup and hold slack of the block and of every port but the clocks
# and supplies; an input that drives nothing has none
proc write_slacks {file} {
  set out [open $file w]
  puts $out "worst [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]"
  foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    if {$vertex eq ""} continue
    set edges [$vertex out_edge_iterator]
    set drives [$edges has_next]
    $edges finish
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[get_property $port direction] eq "input" && !$drives} {
        set slack ""
      }
      lappend slacks [expr {$slack eq "" || abs($slack) > 1e6 ? "none" : [format %.1f $slack]}]
    }
    puts $out "[get_full_name $port] [join $slacks { }]"
  }
  close $out
}

proc read_slacks {file} {
  set in [open $file]
  set slacks {}
  while {[gets $in line] >= 0} {
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $in
  return $slacks
}

# Compares two slack files port by port and returns the largest difference
# of each kind; a port that is timed in one and not in the other counts as a
# fault, as does a difference over the tolerance in a judged kind on a port
# that is not exempt.
proc compare_slacks {reference_file found_file tolerance judged {exempt {}}} {
  set reference [read_slacks $reference_file]
  set found [read_slacks $found_file]
  set worst {}
  set faults {}
  dict for {port values} $reference {
    if {![dict exists $found $port]} {
      lappend faults "$port missing"
      continue
    }
    set direction [expr {$port eq "worst" ? "worst" : [get_property [get_ports $port] direction]}]
    foreach side {max min} expected $values actual [dict get $found $port] {
      set kind $direction/$side
      if {($expected eq "none") != ($actual eq "none")} {
        lappend faults "$port $side slack $actual, expected $expected"
        continue
      }
      if {$expected eq "none"} continue
      set difference [expr {$actual - $expected}]
      if {$port in $exempt} {
        set kind exempt/$side
      }
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list [format %.1f $difference] $port]
      }
      if {$kind in $judged && abs($difference) > $tolerance} {
        lappend faults "$port $side slack $actual, expected $expected"
      }
    }
  }
  return [list $worst $faults]
}

source flow/corner_libraries.tcl
source flow/checks.tcl

set netlist $::env(NETLIST)
set expected [dict create {*}[read [open $::env(COUNTS)]]]
read_verilog $netlist
link_design whitecap_cce
set block [ord::get_db_block]

# instances and ports as in the final database
set instances [llength [$block getInsts]]
set ports [llength [$block getBTerms]]
set faults {}
set port_kind [expr {[info exists ::env(SUPPLIES)] ? "ports" : "signal_ports"}]
foreach {what found} [list instances $instances $port_kind $ports] {
  if {$found != [dict get $expected $what]} {
    lappend faults "$found $what, the final database has [dict get $expected $what]"
  }
}

# Without supplies, the SPEF must annotate every net that reaches a load;
# the unread inputs and the clock tree's dummy loads have no wire. With supplies, every supply pin is on its
# rail.
if {![info exists ::env(SUPPLIES)]} {
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $report -> - drivers partial]} {
    fail "$netlist: no annotation count in: $report"
  }
  set unannotated {}
  set unloaded 0
  foreach driver $drivers {
    set pin [get_ports -quiet $driver]
    if {[llength $pin]} {
      set pin [sta::get_port_pin $pin]
    } else {
      set pin [get_pins -quiet $driver]
    }
    if {[llength $pin]} {
      set edges [[lindex [$pin vertices] end] out_edge_iterator]
      set loaded [$edges has_next]
      $edges finish
      if {!$loaded} {
        incr unloaded
        continue
      }
    }
    lappend unannotated $driver
  }
  puts "check netlist: [llength $unannotated] nets without parasitics, $partial partly, $unloaded drivers without load"
  if {[llength $unannotated] || $partial} {
    lappend faults "[llength $unannotated] nets without parasitics ([join [lrange $unannotated 0 4] {, }]) and $partial with some missing"
  }
} else {
  # OpenROAD drops supply connections to cells whose Liberty has no supply
  # pins (the SRAM macros), so they are counted in the file's text.
  set in [open $netlist]
  set text [read $in]
  close $in
  set supply_pins 0
  foreach rail {VDD VSS} {
    set all [regexp -all "\\.$rail\\(" $text]
    set joined [regexp -all "\\.$rail\\($rail\\)" $text]
    incr supply_pins $all
    if {$joined != $all} {
      lappend faults "[expr {$all - $joined}] $rail pins off their rail"
    }
  }
  if {$supply_pins != [dict get $expected supply_pins]} {
    lappend faults "$supply_pins supply pins, the final database has [dict get $expected supply_pins]"
  }
}
puts "check netlist: $netlist, $instances instances, $ports ports"
if {[llength $faults]} {
  fail "$netlist: [join $faults {; }]"
}
puts "check netlist: passed"

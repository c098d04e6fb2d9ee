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
foreach {what found} [list instances $instances ports $ports] {
  if {$found != [dict get $expected $what]} {
    lappend faults "$found $what, the final database has [dict get $expected $what]"
  }
}

# With supplies, every supply pin is on VDD or VSS. Without, the SPEF must
# annotate every net.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "$netlist: no annotation count in: $report"
  }
  puts "check netlist: $unannotated nets unannotated, $partial partly"
  if {$unannotated || $partial} {
    lappend faults "$unannotated nets without parasitics and $partial with some missing"
  }
} else {
  set supply_pins 0
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      incr supply_pins
      set net [$iterm getNet]
      set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$supply_pins != [dict get $expected supply_pins]} {
    lappend faults "$supply_pins supply pins, the final database has [dict get $expected supply_pins]"
  }
  if {[llength $loose]} {
    lappend faults "[llength $loose] supply pins off their rail, for example [join [lrange $loose 0 4] {, }]"
  }
}
puts "check netlist: $netlist, $instances instances, $ports ports"
if {[llength $faults]} {
  fail "$netlist: [join $faults {; }]"
}
puts "check netlist: passed"

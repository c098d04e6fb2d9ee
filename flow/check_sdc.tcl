source flow/corner_libraries.tcl
source flow/checks.tcl
source flow/handoff_timing.tcl

set sdc $::env(SDC)
set reference $::env(REFERENCE)
file mkdir [file dirname $sdc]/timing
set found [file dirname $sdc]/timing/[file tail [file rootname $sdc]].readback.slacks
set tolerance 0.5

read_db $::env(FLOW_DIR)/6_final.odb
read_spef $::env(SPEF)

# every object matched, every endpoint constrained
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift mode the registers behind the regional gates read as
# unclocked. The endpoint count is taken with scan_en released, as the flow
# times shift, and given an input delay so that the SE pins it reaches count
# as constrained; the case analysis is restored for the slacks.
read_constraints $sdc
if {[string match *shift* [file tail $sdc]]} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  check_constrained
  unset_input_delay -clock core_clk [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_en]
} else {
  check_constrained
}

# The resolved budgets are rounded to 0.1 ps, so every slack must come back
# within half a picosecond of the source constraints'.
write_slacks $found
lassign [compare_slacks $reference $found $tolerance {worst/max worst/min input/max input/min output/max output/min}] worst faults
lassign [dict get [read_slacks $reference] worst] source_setup source_hold
lassign [dict get [read_slacks $found] worst] setup hold
puts "check sdc: $sdc, worst setup $setup ps (source $source_setup), worst hold $hold ps (source $source_hold)"
dict for {kind difference} $worst {
  puts "check sdc: largest $kind difference [lindex $difference 0] ps at [lindex $difference 1]"
}
if {[llength $faults]} {
  fail "$sdc: [llength $faults] slacks differ by more than $tolerance ps from the source constraints': [join [lrange $faults 0 9] {; }]"
}
puts "check sdc: passed"

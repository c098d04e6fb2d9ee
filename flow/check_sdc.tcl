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
read_constraints $sdc
check_constrained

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

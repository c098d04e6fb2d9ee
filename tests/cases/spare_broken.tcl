# Bad input for flow/spare_check.tcl: a copy of the database with the middle
# spare group removed (cells and tie nets) and the first input of the next
# group's second row-a cell left floating. The check must fail on the missing
# group and on the floating input.
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_[a-z]+\d+$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set names [lsort [dict keys $groups]]
if {[llength $names] < 2} {
  puts stderr "spare_broken: [llength $names] spare groups, two needed"
  exit 1
}
set middle [expr {[llength $names] / 2}]
set removed [lindex $names $middle]
set other [lindex $names [expr {$middle + 1}]]

# The cells and tie nets are do-not-touch, which the database enforces on
# destroy and disconnect, so the flag is cleared first.
foreach inst [dict get $groups $removed] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[string match ${removed}_*_tie [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
foreach inst [dict get $groups $removed] {
  odb::dbInst_destroy $inst
}
puts "spare_broken: $removed removed"

set inst [$block findInst ${other}_a2]
if {$inst eq "NULL"} {
  puts stderr "spare_broken: ${other}_a2 not found"
  exit 1
}
set pin {}
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set pin $iterm
    break
  }
}
if {$pin eq {}} {
  puts stderr "spare_broken: ${other}_a2 has no connected input"
  exit 1
}
set net [$pin getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
$pin disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "spare_broken: [$inst getName]/[[$pin getMTerm] getName] disconnected from [$net getName]"
write_db $::env(CHECK_DB)

source flow/checks.tcl

# Scan enable trace: every SE pin of a scan flop or clock gate must be on a
# net that the scan_en port reaches through non-inverting buffers alone, or
# on a tie-low net, so that with scan_en at 0 every scan flop loads its D
# pin and the SI wiring of the chains reaches no next state. The sign-off's
# rtl check compares the RTL with the final netlist at scan_en = 0 and
# test_mode = 0; this trace and the gate-level runs stand in for it where
# its register pairing fails on the stitched netlist (runs/rtl_row.rst).
# DATABASE: the database to trace.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no scan_en port with a net"
}

# nets that scan_en reaches through buffers
set reached [dict create]
set frontier [list [$port getNet]]
set buffers 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $reached [$net getName]]} continue
  dict set reached [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    incr buffers
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}

proc tie_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set counts [dict create scan_en 0 tie_low 0]
set faults {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  if {$se eq "NULL"} continue
  set net [$se getNet]
  if {$net ne "NULL" && [dict exists $reached [$net getName]]} {
    dict incr counts scan_en
  } elseif {$net ne "NULL" && [tie_low $net]} {
    dict incr counts tie_low
  } else {
    lappend faults "[$inst getName]/SE on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
}
puts "scan enable trace: [dict size $reached] nets reached from scan_en through $buffers buffers"
puts "scan enable trace: SE pins on scan_en's nets [dict get $counts scan_en], on tie-low nets [dict get $counts tie_low], elsewhere [llength $faults]"
if {[dict get $counts scan_en] == 0} {
  fail "no SE pin is reached from scan_en"
}
if {[llength $faults]} {
  fail "[llength $faults] SE pins not reached from scan_en through buffers: [join [lrange $faults 0 9] {; }]"
}
puts "scan enable trace: passed"

source flow/libraries.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/timing
read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]

# abstract
# Every signal layer is covered whole, so the chip routes nothing across the
# block below M8 and reaches only its pins. The tool covers M8, M9 and the
# implant layers whole too; those covers are replaced by the grid's own M8
# straps, so that the chip can route over the block between the M9 pins.
set lef $handoff_dir/whitecap_cce.lef
write_abstract_lef -bloat_occupied_layers $lef.full

set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
if {![llength $straps]} {
  puts stderr "handoff views: no M8 strap found"
  exit 1
}

set in [open $lef.full]
set out [open $lef w]
set in_obs 0
set keep 1
while {[gets $in line] >= 0} {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END} $line]} {
    puts $out "    LAYER M8 ;"
    puts $out [join $straps \n]
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^    LAYER (\S+)} $line -> layer]} {
    set keep [regexp {^M[1-7]$} $layer]
  }
  if {$keep} {
    puts $out $line
  }
}
close $in
close $out
file delete $lef.full

# netlists
write_verilog $handoff_dir/whitecap_cce.v
write_verilog -include_pwr_gnd $handoff_dir/whitecap_cce_pg.v

# counts for the netlist read-back
set out [open $handoff_dir/timing/whitecap_cce.counts w]
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      incr supply_pins
    }
  }
}
puts $out "instances [llength [$block getInsts]]"
puts $out "ports [llength [$block getBTerms]]"
puts $out "signal_ports [llength [lsearch -all -not [lmap bterm [$block getBTerms] {$bterm getSigType}] {[PG]*}]]"
puts $out "supply_pins $supply_pins"
foreach macro $macros {
  puts $out "$macro [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $macro]]"
}
set die [$block getDieArea]
puts $out "die [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] ,]"
close $out

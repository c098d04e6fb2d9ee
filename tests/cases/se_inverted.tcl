# Bad input for flow/scan_enable_trace.tcl: a copy of the database in which
# the SE pin of one scan flop is fed through a new inverter from its net, so
# that the flop would load SI with scan_en at 0. The trace must name it.
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set victim NULL
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne "NULL"} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  puts stderr "se_inverted: no scan flop with an SE net"
  exit 1
}
set se [$victim findITerm SE]
set old [$se getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] se_trace_bad_inverter]
set new [odb::dbNet_create $block se_trace_bad_net]
[$inverter findITerm A] connect $old
[$inverter findITerm Y] connect $new
$se disconnect
$se connect $new
puts "se_inverted: [$victim getName]/SE now behind se_trace_bad_inverter"
write_db $::env(CHECK_DB)

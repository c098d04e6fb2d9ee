source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
read_db $flow_dir/5_grt.odb
set ::flow_straps_free 1
set ::clock_tree_built 1
read_constraints constraints/whitecap_cce_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  fail "5_grt.odb holds no global route"
}

# default width on the clock trunk
# ASAP7's width tables allow 0.024 or 0.12 um on M4 and M5, so the double
# width that cts.tcl gives the trunk nets breaks them (RECTONLY markers that
# no iteration removed). The rule is cleared here; the global route keeps the
# room that it reserved for it.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "droute: non-default rule cleared on $cleared clock nets"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
if {![file exists $report_dir/route_drc.rpt]} {
  fail "detailed routing wrote no violation report"
}
set report [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "droute: $violations violations left"

puts "droute: [rename_nets_apart] nets renamed apart from their drivers"
global_connect
write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def
write_verilog $flow_dir/5_route.v
if {$violations > 0} {
  fail "detailed routing left $violations violations ($report_dir/route_drc.rpt)"
}

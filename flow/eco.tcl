source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
read_db $flow_dir/5_route.odb
set ::flow_straps_free 1
set ::clock_tree_built 1
read_constraints constraints/whitecap_cce_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# parasitics of the routed wires
rename_nets_apart
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
read_spef $flow_dir/5_route.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair
# Fillers come out so that new buffers find room, and go back before the
# router runs.
remove_fillers

# scan_in buffers
# The scan inputs had no load when placement buffered the ports, so each
# drives its chain's first SI pin directly. A buffer goes in at the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
# tie cells
# Placement split only the RVT tie cells, so one LVT tie cell still fed the
# D and SETN pins of every reset synchronizer across the die (32 ns of slew).
foreach vt {R L SL} {
  repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$vt/L] 0]
  repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$vt/H] 0]
}

# hold in both modes, then setup
# Shift mode lets the port inputs arrive with no minimum delay, against the
# 40 ps of functional mode, so the west port paths get their hold repair on
# the shift constraints too.
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
read_mode shift
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
read_mode func
repair_timing -setup -setup_margin 5 -max_passes 3
detailed_placement
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# reroute
# An incremental detailed route of the repaired block left pins unvisited and
# stopped on broken nets, so every signal wire is removed and the block is
# routed again from a new global route.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_eco.rpt -verbose
detailed_route -output_drc $report_dir/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
write_db $flow_dir/5_eco.odb

if {![file exists $report_dir/route_eco_drc.rpt]} {
  fail "detailed routing wrote no violation report"
}
set report [open $report_dir/route_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $violations routing violations left"
if {$violations > 0} {
  fail "the ECO route left $violations violations ($report_dir/route_eco_drc.rpt)"
}

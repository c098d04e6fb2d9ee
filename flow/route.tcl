source flow/libraries.tcl
source flow/checks.tcl
source flow/trunk.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
read_db $flow_dir/4_stitch.odb
set ::flow_straps_free 1
set ::clock_tree_built 1
read_constraints constraints/whitecap_cce_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_propagated_clock [all_clocks]

# routing layers
# Signals and leaf clock nets use M2 to M7, and the clock nets above the leaf
# level M6 and M7, where they take the trunk rule's 0.16 um. M8 and M9 carry
# only the grid.
flow_routing_layers
# M6 and M7 keep their whole capacity: they carry about 4% of their tracks
# in signals, and with a quarter taken off, the global router left trunk
# nets on M4 and M5 below the clock range (route r8).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# trunk rule
# Clock nets above the leaf level whose pins span more than 50 um take
# 0.16 um on M6 and M7, the narrowest width above the minimum in both
# layers' width tables, because their wire, not their driver, sets the slew
# at the far loads (release 1.1's 63.4 ps before ECO 1). M4 and M5 allow
# nothing between 0.024 and 0.12 um, and double width there left RECTONLY
# markers that no router pass removed. The spacing is the kit's own, 0.072
# um next to a wire that wide. The rule is on through every global route,
# so that the router counts the tracks that the wide wire takes: with it off
# (route r11) one net got M7 guides through gcells too full for it, and the
# detailed route put 70 of its 72 um on M5 at minimum width.
create_ndr -name clock_trunk -width {M6:M7 0.16}
set trunk [trunk_nets]
puts "route: trunk rule on [llength $trunk] clock nets: [join [lmap net $trunk {$net getName}] { }]"
trunk_rule 1

# global route, then repair on its parasitics
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_first.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Slew and capacitance with margin: on route r2, 27 long data wires that
# met the limits on these estimates were over 320 ps once extracted, and on
# route r4 (margin 20) one buffer's net of 52 loads read 346 ps at SS. A
# flow-only fanout limit of 40 was tried instead: it buffered 880 nets
# without regard to timing and left -317 ps before repair, so the margin
# rises instead.
repair_design -slew_margin 35 -cap_margin 10
# Setup margin: route r4's estimates after this repair read +10.3 ps, the
# second global route -21.2 ps and the extracted design -5.0 ps, so the
# estimates move by about 20 ps between routes.
repair_timing -setup -setup_margin 25 -max_passes 5
scan_input_hold_margin 50
repair_timing -hold -hold_margin 8 -max_buffer_percent 20

# hold in shift mode
# Shift mode lets the port inputs arrive with no minimum delay, against the
# 40 ps of functional mode, so hold is repaired on its constraints too. The
# hold buffers can cost the functional input paths, so setup is repaired
# again once the functional constraints are back.
# The scan paths between flops (Q to SI) then get a larger margin: on route
# r4 the SI paths that met hold by 8 ps on these estimates missed by up to
# 10.7 ps at FF once extracted, their capture clock taking a slower leaf
# buffer input than estimated. Only scan paths whose two flops hang on
# different clock nets get it, since on one leaf net the skew is the same on
# estimates and extracted. The repairer took more than 15 minutes on all
# 18,898 SI paths under 28 ps and more than 25 minutes on the 7,049
# cross-net ones without finishing (route r5, both stopped), so a buffer is
# put in front of each SI pin under the margin directly, twice at most, once
# the functional setup repair is done; buffers on SI nets cost no functional
# path.
read_mode shift
scan_input_hold_margin 50
repair_timing -hold -hold_margin 8 -max_buffer_percent 20
proc scan_launch_clock {iterm} {
  # the clock net of the flop that drives a scan input, through buffers
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} { return [$clock getNet] }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return NULL }
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set iterm $input; break }
    }
    if {$iterm eq "NULL"} { return NULL }
  }
  return NULL
}
set cross_pins {}
foreach pin [all_registers -data_pins] {
  if {![regexp {/SI$} [get_full_name $pin]]} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set capture [[$inst findITerm CLK] getNet]
  set launch [scan_launch_clock [$inst findITerm SI]]
  if {$launch ne "NULL" && $launch ne $capture} {
    lappend cross_pins $pin
  }
}
read_mode func
repair_timing -setup -setup_margin 25 -max_passes 3

# scan hold buffers, last of all changes before fill: put in with database
# calls (the resizer's insert_buffer took more than 10 minutes without
# finishing), which leave the resizer's parasitics inconsistent (EST-0104 in
# the next repair), so no repair follows them; they sit on SI nets only.
read_mode shift
set scan_hold_buffers 0
foreach round {1 2} {
  global_route -start_incremental
  set added 0
  foreach pin $cross_pins {
    if {[get_property $pin slack_min] >= 28.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set name scan_hold_[incr scan_hold_buffers]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create [ord::get_db_block] $name]
    $iterm disconnect
    $iterm connect $out
    foreach buffer_pin [$buffer getITerms] {
      set mterm [$buffer_pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        $buffer_pin connect $out
      } else {
        $buffer_pin connect $net
      }
    }
    incr added
  }
  detailed_placement
  # the new nets are routed, so that the estimates stay on global routes
  global_route -end_incremental
  estimate_parasitics -global_routing
  set worst 1e9
  foreach pin $cross_pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  puts [format "route: scan hold round %d, %d buffers on %d scan paths between clock nets, worst of them %.1f ps" \
    $round $added [llength $cross_pins] $worst]
}
read_mode func
report_worst_slack -min
detailed_placement
optimize_mirroring
check_placement -verbose

# fill
# Filler and decap cells go in before detailed routing, so that the router
# sees their rails and every row is filled. Each threshold flavour needs its
# own fillers next to its implant.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# reports
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -fields {slew cap fanout}

# trunk nets on M6 and M7
# The router gives its clock layer range only to clock nets that reach no
# register clock pin, and an ICG's clock pin is one, so a trunk net that
# feeds a regional gate or a tree gate is routed on the signal range. The
# trunk nets are therefore routed again alone with M6 and M7 as their
# range, and their new guides replace the old ones in the database. The
# estimates above stay those of the whole route, since the router keeps
# only these nets afterwards.
proc upper_share {net} {
  set lengths [grt::route_layer_lengths $net]
  set total 0
  set upper 0
  foreach layer [[ord::get_db_tech] getLayers] length $lengths {
    if {[$layer getType] ne "ROUTING"} continue
    incr total $length
    if {[$layer getName] in {M6 M7}} {
      incr upper $length
    }
  }
  expr {$total > 0 ? 100.0 * $upper / $total : 0.0}
}
set shares_before [lmap net $trunk {upper_share $net}]
set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route [lmap net $trunk {$net getName}]
global_route -verbose
flow_routing_layers
set lowest 100.0
foreach net $trunk before $shares_before {
  set share [upper_share $net]
  set lowest [expr {min($lowest, $share)}]
  puts [format "route: trunk net %-44s %5.1f%% on M6 and M7, %5.1f%% in the whole route" [$net getName] $share $before]
}
if {$lowest < 80.0} {
  fail [format "a trunk net has only %.1f%% of its guides on M6 and M7" $lowest]
}

write_db $flow_dir/5_grt.odb

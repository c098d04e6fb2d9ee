source flow/libraries.tcl
source flow/checks.tcl

# ECO 1 on release 1.0's routed block: the clock nets whose tree pins read
# over the clock path limit are routed again on M6 and M7 at a wide rule,
# whatever that moves is repaired on the extraction, and the changed nets
# are routed again with every other wire kept.
#
# Release 1.0 kept its two slowest tree pins on one net,
# clknet_2_0_0_clk_r3_root: a BUFx24 drives nine buffers over 71 um, and the
# far five hang on 62 um of minimum-width M4 and M5 (18.3 ps of wire delay
# at SS). The trunk rule of the clock tree stage is cleared before the first
# detailed route, because double width is not in the width tables of M4 and
# M5, so this net never had a wider wire. M6 and M7 allow 0.16 um.
#
# ECO1_DRY=1 stops before the repair's detailed route, to judge the repair.

set flow_dir $::env(FLOW_DIR)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set dry [expr {[info exists ::env(ECO1_DRY)] && $::env(ECO1_DRY) eq "1"}]

read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::flow_straps_free 1
set ::clock_tree_built 1
read_constraints constraints/whitecap_cce_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {![grt::have_routes]} {
  fail "6_final.odb holds no global route"
}

# targets
# Nets are chosen by the SDC's 60 ps clock path limit, and the route is
# judged 4 ps under it. Slack under a floor is repaired to its margin; the
# session reads the same slack as sign-off (release 1.0: +11.30 ps setup,
# +4.36 ps hold), so the floors keep only a few ps.
set clock_path_limit 60.0
set clock_slew_target 56.0
set setup_floor 3.0
set hold_floor 3.0
set setup_margin 6.0
set hold_margin 6.0
set wide_width 0.16

proc load_pins {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_tree_cell {inst} {
  regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slew {iterm} {
  get_property [get_pins [pin_name $iterm]] slew_max
}

proc read_corner_spef {spef {corners {slow fast}} {flags {}}} {
  foreach corner $corners {
    read_spef -corner $corner {*}$flags $spef
  }
}

# The routed block is written first and extracted by a session of its own:
# OpenRCX re-encodes the wires that it reads as joined paths, and a database
# written after it streamed to a GDS with thousands of V1 enclosure and M2
# corner spacing markers (ECO record of route r5).
proc write_and_extract {spef} {
  set database $::eco_dir/6_final.odb
  global_connect
  write_db $database
  exec env FLOW_DIR=$::eco_dir SPEF=$spef openroad -no_init -exit -threads $::env(NUM_CORES) \
    -log $::eco_dir/logs/[file rootname [file tail $spef]]_extract.log flow/extract.tcl >@ stdout
  read_corner_spef $spef
}

proc eco_report {label} {
  puts "eco1: $label"
  report_tree_pins $::clock_slew_target
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
  read_mode shift
  puts "eco1: $label, shift"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  read_mode func
}

proc report_tree_pins {target} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [load_pins $net] {
      if {![is_tree_cell [$iterm getInst]]} continue
      set slew [pin_slew $iterm]
      if {$slew > $target} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [pin_name $iterm]
      }
    }
  }
  puts [format "eco1: %d clock tree pins over %.0f ps, worst %.1f ps at %s" $over $target $worst $worst_pin]
}

# clock nets whose tree loads read over the target at the slow corner
proc slow_clock_nets {target} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [load_pins $net] {
      if {[is_tree_cell [$iterm getInst]] && [pin_slew $iterm] > $target} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc report_clock_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco1: net [$net getName], driven by a port"
  } else {
    puts [format "eco1: net %s, driver %s (%s) output slew %.1f ps" [$net getName] \
      [pin_name $driver] [[[$driver getInst] getMaster] getName] [pin_slew $driver]]
  }
  foreach iterm [load_pins $net] {
    lassign [[$iterm getInst] getLocation] x y
    puts [format "eco1:   load %-64s at %6.1f %6.1f um  slew %5.1f ps  arrival %6.1f ps" [pin_name $iterm] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [pin_slew $iterm] \
      [expr {[get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]]
  }
  report_net -digits 2 [$net getName]
}

# parasitics of release 1.0's own extraction, at the slow corner first
read_corner_spef $flow_dir/6_final.spef slow
set wide_nets [slow_clock_nets $clock_path_limit]
if {![llength $wide_nets]} {
  fail "no clock net has a tree pin over $clock_path_limit ps"
}
foreach net $wide_nets {
  report_clock_net $net
}
read_corner_spef $flow_dir/6_final.spef fast
eco_report "release 1.0, its extraction"

# instances as they stand, so that repair can be told from the start
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# 1. the slow clock nets on M6 and M7 at 0.16 um
# The global route takes a net up again only once its connections change, so
# each net is made anew under its own name, with the rule, before the
# incremental route; only its guides then move to M6 and M7.
create_ndr -name clock_wide -width [list M6:M7 $wide_width] -spacing {M6:M7 *2}
set wide_rule [$block findNonDefaultRule clock_wide]
global_route -start_incremental
set changed_nets {}
foreach net $wide_nets {
  set name [$net getName]
  set pins [lmap iterm [$net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]
  set bterms [lmap bterm [$net getBTerms] {$bterm}]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $net setNonDefaultRule $wide_rule
  foreach pin $pins {
    [[lindex $pin 0] findITerm [lindex $pin 1]] connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  lappend changed_nets $name
}
set wide_nets [lmap name $changed_nets {$block findNet $name}]
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -end_incremental -verbose
set_routing_layers -signal M2-M7 -clock M4-M7
foreach net $wide_nets {
  set layers {}
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "eco1: [$net getName] guides by layer: $layers"
}

proc route_changes {label} {
  set drc_report $::report_dir/eco1_drc_$label.rpt
  detailed_route -output_drc $drc_report \
    -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
  if {![file exists $drc_report]} {
    fail "the ECO's detailed route ($label) wrote no violation report"
  }
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "eco1: $violations violations left after the $label route"
  if {$violations > 0} {
    fail "the ECO's detailed route ($label) left $violations violations ($drc_report)"
  }
}

# 2. the wide nets routed, every other wire kept, and the block extracted
route_changes wide
write_and_extract $eco_dir/eco1_wide.spef
foreach net $wide_nets {
  report_clock_net $net
}
eco_report "wide clock nets routed, own extraction"

# 3. what the earlier clock moved, repaired on that extraction
# New cells and their nets are on placement estimates; every other net keeps
# the extraction. Only new and resized cells may move in legalisation.
proc worst_slacks {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  read_mode shift
  set hold [expr {min($hold, [sta::worst_slack_cmd min])}]
  read_mode func
  list [expr {$setup * 1e12}] [expr {$hold * 1e12}]
}
lassign [worst_slacks] setup_slack hold_slack
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  puts [format "eco1: setup %.2f ps, hold %.2f ps against floors of %.1f and %.1f ps: repair" \
    $setup_slack $hold_slack $setup_floor $hold_floor]
  global_route -start_incremental
  remove_fillers
  estimate_parasitics -placement
  read_corner_spef $eco_dir/eco1_wide.spef
  repair_timing -setup -setup_margin $setup_margin -max_passes 5
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  read_mode shift
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  read_mode func
  repair_timing -setup -setup_margin $setup_margin -max_passes 3

  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} {
      lappend added $inst
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco1: [llength $added] cells added, [llength $resized] resized"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  eco_report "after repair, before the detailed route (new nets on estimates)"
  if {$dry} {
    puts "eco1: ECO1_DRY=1, stopped before the repair's detailed route"
    exit 0
  }

  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  global_route -end_incremental
  route_changes repair
  write_and_extract $eco_dir/eco1_repair.spef
  eco_report "after the repair's route, own extraction"
} else {
  puts [format "eco1: setup %.2f ps, hold %.2f ps: no repair" $setup_slack $hold_slack]
}

# The session's wires are as the router left them, so the final database is
# written again only where renaming or the supply connections changed it.
set renamed [rename_nets_apart]
puts "eco1: $renamed nets renamed apart from their drivers"
global_connect
if {$renamed > 0} {
  write_db $eco_dir/6_final.odb
}
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
report_tree_pins $clock_path_limit

source flow/libraries.tcl
source flow/checks.tcl
source flow/trunk.tcl

# Repair on the routed block's own extraction, then a new detailed route.
#
# The misses of the routed block come from what the global route's estimates
# could not see: on route r5 a 113-load buffer net read 355 ps of slew at SS
# (its driver's output 20 ps), the wires from two regional gates to their
# head buffers gave those buffers 78.7 and 61.9 ps of clock slew, and 17
# functional paths from region 3 into region 1 missed hold by up to 9.0 ps
# at FF, where region 1's clock arrived 45 ps after region 3's. This stage
# reads the detailed route, extracts it, and repairs each class on those
# parasitics:
#   1. clock tree pins over the clock slew target: a smaller driver of the
#      ladder is upsized, and a buffer fed by a gate or a buffer at the top
#      of the ladder moves halfway towards its driver;
#   1b. an output port's buffer that stands away from its pin moves beside it;
#   2. data nets with a load pin over the slew target are split into groups
#      of loads by location, each behind a buffer of its own;
#   3. hold in both modes and setup in functional mode with the resizer;
# and then routes again only the nets that the repair changed: new nets, nets
# whose pins changed and the nets of every cell that is new, moved, mirrored
# or of another master. Every other wire is kept, but for the few that the
# router would cut on a pin of their own net (below). The incremental global
# route gives the changed nets new guides, and the detailed route draws them
# and clears the markers around them, as in ECO 2. Release 1.2's stage
# routed every signal net again (52 minutes of detailed routing on route r11
# for 2 resized cells and 136 hold buffers), since the kept wires of route
# r2 had met 3.8 million markers (ECO record of route r2); wires that an
# extraction in the same session has re-encoded do that (below).
#
# ECO_DRY=1 stops before the route and writes nothing, for judging a repair.

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "1"}]
read_db $flow_dir/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::flow_straps_free 1
set ::clock_tree_built 1
read_constraints constraints/whitecap_cce_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
flow_routing_layers
# M6 and M7 keep their whole capacity: they carry about 4% of their tracks
# in signals, and with a quarter taken off, the global router left trunk
# nets on M4 and M5 below the clock range (route r8).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
if {![grt::have_routes]} {
  fail "5_route.odb holds no global route"
}

# targets, under sign-off's limits by the change that a new route brings
# (up to 7 ps of slack and a few ps of clock slew)
set clock_slew_target 56.0
set data_slew_target 270.0
set group_size 24
set hold_margin 12.0
set setup_margin 10.0

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
  read_mode shift
  puts "eco: $label, shift"
  report_worst_slack -min
  report_tns -min
  read_mode func
}

# The session holds the slow and the fast corner. A SPEF read without
# -corner reaches only the first of them, so that the fast corner is timed
# without the extracted wires: on route r6, net18283 (94 loads) read 264 ps
# in this stage and 322 ps at FF at sign-off, which reads one corner a
# session. The one extraction (the kit's one RC rules file) is read into
# each corner named.
proc read_corner_spef {spef {corners {slow fast}}} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# The routed block is extracted by a session of its own, which reads the
# database from its file: OpenRCX re-encodes every wire that it reads
# (125,825 of route r11's 126,046 nets), and a detailed route that keeps
# those wires found 2.8 million markers in the first 70% of its first pass.
proc extract_apart {odb spef} {
  file mkdir $::flow_dir/logs
  set body [join [list "source flow/libraries.tcl" "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules" "write_spef $spef"] \n]
  set log $::flow_dir/logs/[file rootname [file tail $spef]]_extract.log
  if {[catch {exec openroad -no_init -exit -threads $::env(NUM_CORES) -log $log \
      << "if {\[catch {$body} message\]} {puts stderr \$message; exit 1}" >@ stdout 2>@ stderr}]} {
    fail "the extraction of $odb failed ($log)"
  }
}

proc eco_extract {spef {corners {slow fast}}} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef $corners
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu [expr {double($microns)}] }

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc is_signal {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_tree_cell {inst} {
  expr {[is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]}
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && ([$mterm getIoType] eq "OUTPUT") == $output} {
      if {$output || [$mterm getName] ne "SE"} {
        return $iterm
      }
    }
  }
  return NULL
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_slew {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max
}

proc tree_nets {} {
  set block [ord::get_db_block]
  set pending [lmap name {core_clk emu_clk hclk} {[$block findBTerm $name] getNet}]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      if {[is_tree_cell $inst] && [$iterm getMTerm] ne [[signal_pin $inst 1] getMTerm]} {
        set out [[signal_pin $inst 1] getNet]
        if {$out ne "NULL" && $out ni $nets && $out ni $pending} {
          lappend pending $out
        }
      }
    }
  }
  return $nets
}

# Splits the loads into groups of at most size loads, halving along the
# longer side of their spread.
proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]] {lindex $entry 0}]
  set half [expr {[llength $ordered] / 2}]
  concat [load_groups [lrange $ordered 0 [expr {$half - 1}]] $size] [load_groups [lrange $ordered $half end] $size]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
# The clock step judges the slow corner, where the clock path limit binds
# (the clock report's worst pins are the same at every corner and highest at
# SS), so the fast corner gets the extraction only after it; every later
# step judges both corners.
extract_apart $flow_dir/5_route.odb $flow_dir/5_route.spef
read_corner_spef $flow_dir/5_route.spef slow
eco_report "before repair, slow corner extracted"

# start state, to find the nets that the repair changes
set start_cells [dict create]
set untouchable {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
  if {[$inst isDoNotTouch]} {
    lappend untouchable [$inst getName]
  }
}
set start_pins [dict create]
set start_wired [dict create]
foreach net [$block getNets] {
  if {![is_signal $net]} continue
  dict set start_pins [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set start_wired [$net getName] 1
  }
}

# Only the cells that the repair adds, moves or resizes are legalised, with
# every other cell locked where it stands: the legaliser returns each cell
# that it may move to its row's own orientation, which mirrored 52,881
# cells of route r11 back, and every net on them lost its wire.
proc place_changed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells $name]
        && [dict get $::start_cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The cells and nets that the first two repairs change get placement
# estimates; every other net keeps its extracted parasitics.
set trunk [trunk_nets]
trunk_rule 0
global_route -start_incremental
remove_fillers
set changed_nets {}
proc changed {net} {
  if {$net ne "NULL" && [$net getName] ni $::changed_nets} {
    lappend ::changed_nets [$net getName]
  }
}

# 1. clock slew
set ladder {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set upsized 0
set moves {}
foreach net [tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {[$driver_inst isDoNotTouch]} continue
  set over {}
  foreach iterm [load_pins $net] {
    if {[is_tree_cell [$iterm getInst]] && [pin_slew $iterm] > $clock_slew_target} {
      lappend over $iterm
    }
  }
  if {![llength $over]} continue
  set step [lsearch $ladder [[$driver_inst getMaster] getName]]
  if {$step >= 0 && $step < [llength $ladder] - 1} {
    lappend moves [list upsize $driver_inst [lindex $ladder [expr {$step + 1}]] [llength $over]]
    continue
  }
  lassign [$driver_inst getLocation] dx dy
  foreach iterm $over {
    set inst [$iterm getInst]
    if {![is_buffer $inst] || [$inst isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    set distance [um [expr {abs($x - $dx) + abs($y - $dy)}]]
    if {$distance < 20.0} continue
    lappend moves [list move $inst [list [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]] \
      [format "%.1f ps, %.1f um from %s" [pin_slew $iterm] $distance [$driver_inst getName]]]
  }
}
set moved 0
foreach move $moves {
  lassign $move kind inst what note
  if {$kind eq "upsize"} {
    $inst swapMaster [$db findMaster $what]
    incr upsized
    puts [format "eco: clock driver %s upsized to %s for %d tree pins over %.0f ps" \
      [$inst getName] $what $note $clock_slew_target]
  } else {
    $inst setLocation {*}$what
    changed [[signal_pin $inst 0] getNet]
    changed [[signal_pin $inst 1] getNet]
    incr moved
    puts "eco: clock buffer [$inst getName] moved halfway to its driver ($note)"
  }
}
puts "eco: $upsized clock drivers upsized, $moved clock buffers moved"

# 1b. output port buffers
# An output port's buffer drives the port's wire alone, so it stands beside
# its pin. Placement pulls only the link ports' buffers to their edge, and on
# route r13 the global placer left the buffer of ahb_hresp 61 um from its pin
# (8.2 fF of port wire). write_timing_model counts such a wire's capacitance
# into the port and again into the arcs' tables, so that port's slow-corner
# clock-to-output in the Liberty views read 16.2 ps over the flat block's
# (runs/handoff_r13.txt). Each output port's buffer farther than the limit
# from its pin moves beside it here, and the legaliser puts it on the
# nearest free site.
set port_buffer_limit 10.0
set core [$block getCoreArea]
set port_moves 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![is_signal $net] || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![is_buffer $inst] || [$inst isDoNotTouch]} continue
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
  if {$distance <= $port_buffer_limit} continue
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  changed [[signal_pin $inst 0] getNet]
  changed $net
  incr port_moves
  puts [format "eco: output buffer %s of %s moved to its pin from %.1f um away" [$inst getName] [$bterm getName] $distance]
}
puts "eco: $port_moves output port buffers moved to their pins"

read_corner_spef $flow_dir/5_route.spef fast
eco_report "before repair, both corners extracted"

# 2. data slew
set_max_transition $data_slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_nets {}
set slow_pins 0
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  incr slow_pins
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || $net in $slow_nets} continue
  lappend slow_nets $net
}
puts "eco: $slow_pins pins over $data_slew_target ps on [llength $slow_nets] data nets"
set split_buffers 0
foreach net $slow_nets {
  set loads [load_pins $net]
  if {[llength $loads] < 2 * $group_size / 3} {
    puts "eco: slow net [$net getName] has [llength $loads] loads, left to the resizer"
    continue
  }
  set groups [load_groups $loads $group_size]
  changed $net
  foreach group $groups {
    lassign [centroid $group] x y
    set name eco_split_[incr split_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] $name]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block $name]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out
    }
    [signal_pin $buffer 0] connect $net
    [signal_pin $buffer 1] connect $out
  }
  puts "eco: net [$net getName] with [llength $loads] loads split into [llength $groups] groups"
}
puts "eco: $split_buffers split buffers"
place_changed_cells

# parasitics again: placement estimates for everything, then the extraction
# for every net that stayed as it was
set names_file $flow_dir/eco_changed_nets.txt
set handle [open $names_file w]
puts $handle [join $changed_nets \n]
close $handle
estimate_parasitics -placement
if {[llength $changed_nets]} {
  exec python3 flow/spef_drop.py $flow_dir/5_route.spef $flow_dir/5_route_kept.spef $names_file >@ stdout
  read_corner_spef $flow_dir/5_route_kept.spef
} else {
  read_corner_spef $flow_dir/5_route.spef
}
eco_report "after the clock and slew changes"

# 3. timing
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
read_mode shift
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
read_mode func
repair_timing -setup -setup_margin $setup_margin -max_passes 3
eco_report "after repair, before the route (changed nets on placement estimates)"
if {$dry} {
  puts "eco: ECO_DRY=1, stopped before the route"
  exit 0
}

# No cell is mirrored here: its pins would move, and every net on it would
# be routed again (release 1.2's stage mirrored 53,417 cells at this point).
place_changed_cells
check_placement -verbose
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
trunk_rule 0
set trunk [trunk_nets]
trunk_rule 1
puts "eco: trunk rule on [llength $trunk] clock nets"

# nets that the repair changed
# The incremental global route has already removed the wires of the nets
# that it routed again; the changed nets that it did not take up lose theirs
# here.
foreach name $untouchable {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [cell_state $inst] ne [dict get $start_cells $name]} {
    fail "do-not-touch cell $name was moved, resized or removed by the stage"
  }
}
set routed_nets [dict create]
set cell_changes [dict create new 0 resized 0 moved 0 mirrored 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $state} continue
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [is_signal $net] ? $net : [continue]}
  }]
  if {![llength $nets]} continue
  if {![dict exists $start_cells $name]} {
    dict incr cell_changes new
  } else {
    foreach change {resized moved moved mirrored} old [dict get $start_cells $name] new $state {
      if {$old ne $new} {
        dict incr cell_changes $change
        break
      }
    }
  }
  foreach net $nets {
    dict set routed_nets [$net getName] $net
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {![is_signal $net]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name]} {
    incr new_nets
    dict set routed_nets $name $net
  } elseif {[dict get $start_pins $name] ne [net_pins $net]} {
    dict set routed_nets $name $net
  }
}
set destroyed 0
dict for {name net} $routed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unwired {}
dict for {name wired} $start_wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $routed_nets $name] && [$net getWire] eq "NULL"} {
    lappend unwired $name
  }
}
puts "eco: cells [join [lmap {change count} $cell_changes {string cat "$change $count"}] {, }]"
puts "eco: [dict size $routed_nets] nets changed by the repair ($new_nets new), $destroyed of their wires destroyed here"
puts "eco: [llength $unwired] other nets without their wires after the incremental global route"

# kept wires cut on their own pins
# The detailed router works in windows of 7 gcells, shifted by 0, -2 and -5
# gcells from one pass to the next, and cuts every kept wire at their edges.
# Where a cut falls on a pin shape of the wire's own net and the pin's
# access point is not on that edge, the window beyond it holds the pin
# without an access point and the route stops: a run of this stage on
# route r11 ended on DRT-1231 at u_txn_table.open_bits[222]_reg/SE (an M2 bar
# across the cell) in its first pass. Such nets are routed again as well.
set wire_decoder [odb::dbWireDecoder]
set grid [$block getGCellGrid]
foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
  set gcell_origin($axis) [lindex $lines 0]
  set gcell_pitch($axis) [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

proc window_edges {axis low high} {
  set step [expr {7 * $::gcell_pitch($axis)}]
  set edges {}
  foreach offset {0 -2 -5} {
    set base [expr {$::gcell_origin($axis) + $offset * $::gcell_pitch($axis)}]
    for {set edge [expr {$base + int(ceil(double($low - $base) / $step)) * $step}]} {$edge <= $high} {incr edge $step} {
      lappend edges $edge
    }
  }
  return $edges
}

# pin shapes of a term on a layer, placed
proc pin_shapes {iterm layer} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]/$layer
  if {![info exists ::pin_shape_cache($key)]} {
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::pin_shape_cache($key) $shapes
  }
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set placed {}
  foreach shape $::pin_shape_cache($key) {
    lassign $shape x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend placed [list [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
  }
  return $placed
}

proc cut_on_own_pin {net} {
  set iterms [$net getITerms]
  set decoder $::wire_decoder
  $decoder begin [$net getWire]
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set last {}
      }
      continue
    }
    lassign [$decoder getPoint] x y
    if {[llength $last]} {
      lassign $last x0 y0
      if {$y == $y0 && $x != $x0} {
        set axis x
        set edges [window_edges x [expr {min($x0, $x)}] [expr {max($x0, $x)}]]
      } elseif {$x == $x0 && $y != $y0} {
        set axis y
        set edges [window_edges y [expr {min($y0, $y)}] [expr {max($y0, $y)}]]
      } else {
        set edges {}
      }
      set layer [[$decoder getLayer] getName]
      foreach edge $edges {
        lassign [expr {$axis eq "x" ? [list $edge $y] : [list $x $edge]}] cut_x cut_y
        foreach iterm $iterms {
          set on_pin 0
          foreach shape [pin_shapes $iterm $layer] {
            lassign $shape x_min y_min x_max y_max
            if {$cut_x >= $x_min && $cut_x <= $x_max && $cut_y >= $y_min && $cut_y <= $y_max} {
              set on_pin 1
              break
            }
          }
          if {!$on_pin} continue
          lassign [[$iterm getInst] getLocation] origin_x origin_y
          set on_edge 0
          foreach access [$iterm getPrefAccessPoints] {
            lassign [$access getPoint] access_x access_y
            if {($axis eq "x" ? $access_x + $origin_x : $access_y + $origin_y) == $edge} {
              set on_edge 1
            }
          }
          if {!$on_edge} {
            return 1
          }
        }
      }
    }
    set last [list $x $y]
  }
}

set window_nets {}
foreach net [$block getNets] {
  if {![is_signal $net] || [dict exists $routed_nets [$net getName]] || [$net getWire] eq "NULL"} continue
  if {[cut_on_own_pin $net]} {
    lappend window_nets [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $window_nets] other nets routed again, their kept wires cut on their own pins at the router's window edges"
set handle [open $flow_dir/eco_routed_nets.txt w]
puts $handle [join [lsort [concat [dict keys $routed_nets] $window_nets]] \n]
close $handle

# Wire geometry of a net, whatever the order in which its wire is encoded:
# per layer the length of the segments and its first moments, per via and
# per layer's patches the count and the sums of their coordinates.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder $::wire_decoder
  array set sum {}
  set last {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set last {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        if {[llength $last]} {
          lassign $last x0 y0
          set length [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$length} {
            set key [[$decoder getLayer] getName]
            lassign [expr {[info exists sum($key)] ? $sum($key) : {0 0 0}}] total sum_x sum_y
            set sum($key) [list [expr {$total + $length}] [expr {$sum_x + ($x0 + $x) * $length}] \
              [expr {$sum_y + ($y0 + $y) * $length}]]
          }
        }
        set last [list $x $y]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_RECT {
        if {$op == $odb::dbWireDecoder_VIA} {
          set key [[$decoder getVia] getName]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
          set key [[$decoder getTechVia] getName]
        } else {
          set key [[$decoder getLayer] getName]_patch
        }
        lassign $last x y
        lassign [expr {[info exists sum($key)] ? $sum($key) : {0 0 0}}] count sum_x sum_y
        set sum($key) [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      }
  }
  set signature {}
  foreach key [lsort [array names sum]] {
    lappend signature $key {*}$sum($key)
  }
  return $signature
}

proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[is_signal $net]} {
      dict set signatures [$net getName] [wire_signature $net]
    }
  }
  return $signatures
}

# the detailed route along the guides
set before [wire_signatures]
set route_start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
if {![file exists $report_dir/eco_drc.rpt]} {
  fail "the ECO's detailed route wrote no violation report"
}
set report [open $report_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $violations violations left"

# nets outside the changed ones whose wires the router redrew
set after [wire_signatures]
set moved {}
dict for {name signature} $before {
  if {[dict exists $routed_nets $name] || ![llength $signature]} continue
  if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
    lappend moved $name
  }
}
set handle [open $flow_dir/eco_moved_nets.txt w]
puts $handle [join [lsort $moved] \n]
close $handle
puts "eco: [llength $moved] other nets moved by the detailed route"
puts [format "eco: detailed route %.1f min" $route_minutes]
puts "eco: [rename_nets_apart] nets renamed apart from their drivers"
global_connect
# The database is written before the extraction: OpenRCX re-encodes the
# wires that it reads as joined paths, and the first ECO of route r5, written
# after it, streamed to a GDS with 24,467 V1 enclosure and 2,487 corner
# spacing markers where the same router's database written straight after
# routing (route r5) had none.
write_db $flow_dir/5_eco.odb

eco_extract $flow_dir/5_eco.spef
eco_report "after the route"
if {$violations > 0} {
  fail "the ECO's detailed route left $violations violations ($report_dir/eco_drc.rpt)"
}

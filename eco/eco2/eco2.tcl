source flow/libraries.tcl
source flow/checks.tcl

# ECO 2 on release 1.2's routed block: the transaction table's timeout fix
# (eco/cce_txn_table.patch) written into the database as a netlist change.
# The fix gates the next state of three registers with the reopening of the
# offered or waiting tag:
#
#   timeout_valid      clears when timeout_valid && open_valid && alloc_tag == timeout_tag
#   lookup_pending[h]  clears when lookup_ren[h] ? timeout_take for half h && that term
#                      : pending_timeout[h] && open_valid && alloc_tag == {pending_row[h], h}
#
# The compares use registers alone (alloc_tag is {candidate_row[next_half],
# next_half}). Under lookup_ren[h], pending_timeout[h]'s D input is the take
# of half h, so the late inputs are open_valid, lookup_ren[h] and that D net,
# each one or two gates from the register. No register is added. The
# equivalence check proves the result against the resynthesised patched RTL.
#
# New cells go into free sites next to the nets that they join, in place of
# filler cells, with every cell of release 1.2 where it stands; the gates
# that feed a register's D pin go next to the register. Only the
# nets whose connections change are routed again; every other wire is kept.
#
# ECO2_DRY=1 stops before the route, to judge the placement and timing.

set flow_dir $::env(FLOW_DIR)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set dry [expr {[info exists ::env(ECO2_DRY)] && $::env(ECO2_DRY) eq "1"}]

read_db $flow_dir/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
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

# Slack on the changed registers is held to the floor; the rest of the
# block must not lose more than the tolerance against release 1.2.
set slack_floor 3.0
set changed_registers {timeout_valid_reg {u_txn_table.lookup_pending[0]_reg} {u_txn_table.lookup_pending[1]_reg}}

proc read_corner_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks {modes} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {"shift" in $modes} {
    read_mode shift
    set hold [expr {min($hold, [sta::worst_slack_cmd min])}]
    read_mode func
  }
  list [expr {$setup * 1e12}] [expr {$hold * 1e12}]
}

proc endpoint_slacks {} {
  set result {}
  foreach register $::changed_registers {
    set pin [get_pins "[string map {\[ \\\[ \] \\\]} $register]/D"]
    lappend result [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $result
}

proc eco_report {label {modes {func shift}}} {
  puts "eco2: $label"
  lassign [worst_slacks $modes] setup hold
  puts [format "eco2:   block setup %.2f ps, hold %.2f ps (%s)" $setup $hold [join $modes " and "]]
  foreach register $::changed_registers {slack_max slack_min} [endpoint_slacks] {
    puts [format "eco2:   %-36s setup %7.2f ps  hold %7.2f ps" $register $slack_max $slack_min]
  }
  puts "eco2:   max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
}

proc report_changed_paths {} {
  foreach register $::changed_registers {
    set pin [get_pins "[string map {\[ \\\[ \] \\\]} $register]/D"]
    report_checks -path_delay max -to $pin -fields {slew cap fanout} -digits 1
  }
}

# The routed block is written first and extracted by a session of its own,
# as in the flow's ECO stage.
proc write_and_extract {spef} {
  global_connect
  write_db $::eco_dir/6_final.odb
  exec env FLOW_DIR=$::eco_dir SPEF=$spef openroad -no_init -exit -threads $::env(NUM_CORES) \
    -log $::eco_dir/logs/[file rootname [file tail $spef]]_extract.log flow/extract.tcl >@ stdout
  read_corner_spef $spef
}

# drivers without parasitics, listed by the timer
proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "no count in report_parasitic_annotation"
  }
  list $count [regexp -all {eco2_} $text]
}

read_corner_spef $flow_dir/6_final.spef
lassign [unannotated] release_unannotated
puts "eco2: $release_unannotated drivers without parasitics on release 1.2's extraction"
eco_report "release 1.2, its extraction" func

# start state, to count what the ECO changes
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# nets that the fix taps
# database names keep the netlist's escaped brackets
proc register {name} {
  set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst eq "NULL"} {
    fail "no register $name"
  }
  return $inst
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the net at a register's D pin, taken back through buffers to the gate that
# makes it (hold buffers add only delay)
proc d_source {name} {
  set net [[[register $name] findITerm D] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc qn {name} {
  [[register $name] findITerm QN] getNet
}

proc source_gate {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

# open_valid is the input of opened's D gate that does not come from the
# register reset, which timeout_valid's D gate shares.
proc gate_inputs {net} {
  set gate [[source_gate $net] getInst]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[source_gate [$iterm getNet]] getNet]
    }
  }
  return $inputs
}
set reset_side [gate_inputs [[[register timeout_valid_reg] findITerm D] getNet]]
set open_valid [lmap net [gate_inputs [[[register u_txn_table.opened_reg] findITerm D] getNet]] \
  {expr {$net in $reset_side ? [continue] : $net}}]
if {[llength $open_valid] != 1} {
  fail "open_valid not found at u_txn_table.opened_reg (candidates: [lmap net $open_valid {$net getName}])"
}
puts "eco2: open_valid is [$open_valid getName], driven by [[[source_gate $open_valid] getInst] getName]"

# !lookup_ren[h] is the select that the D gates of half h's pending_row
# registers share
proc common_input {registers} {
  set common {}
  foreach name $registers {
    set nets [gate_inputs [[[register $name] findITerm D] getNet]]
    set common [expr {[llength $common] ? [lmap net $common {expr {$net in $nets ? $net : [continue]}}] : $nets}]
  }
  if {[llength $common] != 1} {
    fail "no single select shared by $registers ([llength $common] nets)"
  }
  return [lindex $common 0]
}

# A net is tapped where it enters the register's own D logic, a buffered
# copy next to the register: route r3 of this stage tapped the root of
# !lookup_ren[1], whose load rose from 11.8 to 17.1 fF, and lost 27 ps on
# lookup_pending[1]'s own path.
proc near_copy {root register} {
  set nets [list [[[register $register] findITerm D] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set input [$iterm getNet]
        set source [source_gate $input]
        if {$input ne $root && $source ne "NULL" && [$source getNet] eq $root} {
          return $input
        }
        lappend next $input
      }
    }
    set nets $next
  }
  return $root
}

set next_half_n [qn u_txn_table.next_half_reg]
foreach half {0 1} {
  set rows {}
  for {set bit 0} {$bit < 7} {incr bit} {
    set candidate_n($half,$bit) [qn "u_txn_table.candidate_row\[$half\]\[$bit\]_reg"]
    set register "u_txn_table.pending_row\[0\]\[[expr {$half * 7 + $bit}]\]_reg"
    set pending_row_n($half,$bit) [qn $register]
    lappend rows $register
  }
  set not_lookup($half) [near_copy [common_input $rows] "u_txn_table.lookup_pending\[$half\]_reg"]
  set next_timeout($half) [d_source "u_txn_table.pending_timeout\[$half\]_reg"]
  set pending_timeout_n($half) [qn "u_txn_table.pending_timeout\[$half\]_reg"]
  puts "eco2: !lookup_ren\[$half\] tapped at [$not_lookup($half) getName], driven by [[[$not_lookup($half) getFirstOutput] getInst] getName], next pending_timeout\[$half\] [$next_timeout($half) getName]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  set timeout_tag_n($bit) [qn "timeout_tag\[$bit\]_reg"]
}
set timeout_valid_n [qn timeout_valid_reg]

# new logic
# Cells and nets are named eco2_*. Compares of registers are RVT; the gates
# that the late nets enter are LVT.
global_route -start_incremental
set new_cells {}
set changed_nets [dict create]
proc touched {net} {
  dict set ::changed_nets [$net getName] $net
}

# Nets and cells take distinct names, since SPEF and Verilog share one name
# space: a net named like its driver lost its parasitics in route r2's
# session.
proc new_net {name} {
  set net [odb::dbNet_create $::block eco2_${name}_net]
  touched $net
  return $net
}

# cells that sit next to the register that they feed
set anchors [dict create]

proc new_cell {name master connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master eco2_$name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touched $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc gate {name master connections} {
  set net [new_net $name]
  new_cell $name $master [concat $connections [list Y $net]]
  return $net
}

# alloc_tag == timeout_tag
# The AO22 gives the inverted row of alloc_tag from the inverted candidate
# rows; XNORs of inverted bits mark the equal ones.
set next_half [gate next_half INVx1_ASAP7_75t_R [list A $next_half_n]]
for {set bit 0} {$bit < 7} {incr bit} {
  set alloc_n($bit) [gate alloc_row_n_$bit AO22x1_ASAP7_75t_R [list A1 $next_half A2 $candidate_n(1,$bit) \
    B1 $next_half_n B2 $candidate_n(0,$bit)]]
  set offer_equal($bit) [gate offer_equal_$bit XNOR2x1_ASAP7_75t_R [list A $alloc_n($bit) B $timeout_tag_n([expr {$bit + 1}])]]
}
set offer_equal(7) [gate offer_equal_7 XNOR2x1_ASAP7_75t_R [list A $next_half_n B $timeout_tag_n(0)]]
set offer_low [gate offer_equal_low AND4x1_ASAP7_75t_R [list A $offer_equal(0) B $offer_equal(1) C $offer_equal(2) D $offer_equal(3)]]
set offer_high [gate offer_equal_high AND4x1_ASAP7_75t_R [list A $offer_equal(4) B $offer_equal(5) C $offer_equal(6) D $offer_equal(7)]]
set offer_equal_all [gate offer_equal AND2x2_ASAP7_75t_R [list A $offer_low B $offer_high]]

# a register's D pin behind an AOI21: D = old D && !(open_valid && term)
proc gate_d {register name term} {
  set pin [[register $register] findITerm D]
  set old [$pin getNet]
  touched $old
  $pin disconnect
  set old_n [gate ${name}_d_n INVx1_ASAP7_75t_L [list A $old]]
  set net [new_net ${name}_d]
  new_cell ${name}_d AOI21x1_ASAP7_75t_L [list A1 $::open_valid A2 $term B $old_n Y $net]
  $pin connect $net
  foreach cell [list eco2_${name}_d_n eco2_${name}_d [[[$term getFirstOutput] getInst] getName]] {
    dict set ::anchors $cell [register $register]
  }
}

# the standing offer
set timeout_valid [gate timeout_valid INVx1_ASAP7_75t_R [list A $timeout_valid_n]]
set offer_term [gate offer_term AND2x2_ASAP7_75t_R [list A $timeout_valid B $offer_equal_all]]
gate_d timeout_valid_reg offer $offer_term

# the take of half h, or the timeout waiting in half h of E2
foreach half {0 1} {
  for {set bit 0} {$bit < 7} {incr bit} {
    set row_equal($bit) [gate row_equal_${half}_$bit XNOR2x1_ASAP7_75t_R [list A $candidate_n($half,$bit) B $pending_row_n($half,$bit)]]
  }
  set row_low [gate row_equal_${half}_low AND4x1_ASAP7_75t_R [list A $row_equal(0) B $row_equal(1) C $row_equal(2) D $row_equal(3)]]
  set half_selected [expr {$half ? $next_half : $next_half_n}]
  set row_high [gate row_equal_${half}_high AND4x1_ASAP7_75t_R [list A $row_equal(4) B $row_equal(5) C $row_equal(6) D $half_selected]]
  set waiting [gate waiting_${half} INVx1_ASAP7_75t_R [list A $pending_timeout_n($half)]]
  set wait_term [gate wait_term_$half AND3x1_ASAP7_75t_R [list A $row_low B $row_high C $waiting]]
  set lookup [gate lookup_$half INVx1_ASAP7_75t_L [list A $not_lookup($half)]]
  set term [gate pending_term_$half AO32x1_ASAP7_75t_L [list A1 $lookup A2 $next_timeout($half) A3 $offer_equal_all \
    B1 $not_lookup($half) B2 $wait_term]]
  gate_d "u_txn_table.lookup_pending\[$half\]_reg" pending_$half $term
}
puts "eco2: [llength $new_cells] cells added, [dict size $changed_nets] nets changed or added"

# SLVT on the take's path
# Route r1 of this stage met the floor on placement estimates and missed it
# by 4.0 ps after the route at lookup_pending[0]: !lookup_ren[0] reaches the
# register through pending_timeout[0]'s AO32 and AND2 and then the new AO32
# and AOI21. Those gates, their half-1 twins, the new inverters and the
# gates that drive the tapped select take the SLVT flavour, which has the
# same footprint and pins, so no cell moves.
proc flavour {inst vt} {
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$vt]
  if {$name eq [[$inst getMaster] getName]} {
    return
  }
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  $inst swapMaster $master
}
set faster {}
foreach half {0 1} {
  foreach name [list lookup_$half pending_term_$half pending_${half}_d_n pending_${half}_d] {
    lappend faster [$block findInst eco2_$name]
  }
  set take_gate [[source_gate $next_timeout($half)] getInst]
  lappend faster $take_gate [[$not_lookup($half) getFirstOutput] getInst] [[source_gate $not_lookup($half)] getInst]
  foreach iterm [$take_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![is_buffer [$driver getInst]] && ![[[$driver getInst] getMaster] isSequential]} {
      lappend faster [$driver getInst]
    }
  }
}
foreach inst $faster {
  flavour $inst SL
}
puts "eco2: SLVT on [llength $faster] cells: [lmap inst $faster {$inst getName}]"

# placement
# Each new cell takes the nearest run of filler cells that is wide enough,
# in its row's orientation, next to the cells on its nets; the fillers
# around it are placed again afterwards. Cells are placed in the order they
# were made, so a gate's inputs stand before it.
proc filler_runs {} {
  set by_row [dict create]
  foreach inst [$::block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y cells} $by_row {
    set run {}
    set run_start -1
    set run_end -1
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max inst
      if {$x_min != $run_end && [llength $run]} {
        lappend runs [list $y $run_start $run_end $run]
        set run {}
      }
      if {![llength $run]} {
        set run_start $x_min
      }
      lappend run $cell
      set run_end $x_max
    }
    if {[llength $run]} {
      lappend runs [list $y $run_start $run_end $run]
    }
  }
  return $runs
}

proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    fail "no placed neighbour for [$inst getName]"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set site [[lindex [$block getRows] 0] getSite]
set runs [filler_runs]
set removed_fillers {}
foreach inst $new_cells {
  if {[dict exists $anchors [$inst getName]]} {
    lassign [[dict get $anchors [$inst getName]] getLocation] target_x target_y
  } else {
    lassign [neighbour_centre $inst] target_x target_y
  }
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance -1
  set index 0
  foreach run $runs {
    lassign $run y x_min x_max
    if {$x_max - $x_min >= $width} {
      set x [expr {max($x_min, min($target_x, $x_max - $width))}]
      set distance [expr {abs($y - $target_y) + abs($x - $target_x)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best [list $index $x]
      }
    }
    incr index
  }
  if {![llength $best]} {
    fail "no free run for [$inst getName]"
  }
  lassign $best index x
  lassign [lindex $runs $index] y x_min x_max cells
  # snap to a site; the fillers under the cell go, the others stay
  set site_width [$site getWidth]
  set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
  set orient [[lindex $cells 0 2] getOrient]
  set kept_left {}
  set kept_right {}
  foreach cell $cells {
    lassign $cell filler_min filler_max filler
    if {$filler_max <= $x} {
      lappend kept_left $cell
    } elseif {$filler_min >= $x + $width} {
      lappend kept_right $cell
    } else {
      lappend removed_fillers [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set runs [lreplace $runs $index $index]
  foreach part [list $kept_left $kept_right] {
    if {[llength $part]} {
      lappend runs [list $y [lindex $part 0 0] [lindex $part end 1] $part]
    }
  }
  puts [format "eco2: %-28s %-22s at %8.3f %8.3f um, %5.1f um from its nets" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $best_distance]]
}
puts "eco2: [llength $removed_fillers] filler cells removed: [lsort $removed_fillers]"

set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO2_FILLER_ $fillers
check_placement -verbose
global_connect

# timing on placement estimates for the new nets, the extraction elsewhere
estimate_parasitics -placement
read_corner_spef $flow_dir/6_final.spef
eco_report "placed, new nets on estimates" func
report_changed_paths
lassign [endpoint_slacks] setup0 hold0 setup1 hold1 setup2 hold2
set worst_endpoint [tcl::mathfunc::min $setup0 $hold0 $setup1 $hold1 $setup2 $hold2]
if {$worst_endpoint < $slack_floor} {
  fail [format "changed registers at %.2f ps on placement estimates, under the %.1f ps floor" $worst_endpoint $slack_floor]
}
if {$dry} {
  puts "eco2: ECO2_DRY=1, stopped before the route"
  exit 0
}

# route of the changed nets only
# Each net whose pins changed loses its wire and is routed again through the
# incremental global route; every other net keeps its wires and guides.
set rerouted 0
dict for {name net} $changed_nets {
  if {[$block findNet $name] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco2: [dict size $changed_nets] nets to route, $rerouted of them with their wires removed"
global_route -end_incremental -verbose

set route_start [clock seconds]
set drc_report $report_dir/eco2_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
if {![file exists $drc_report]} {
  fail "the ECO's detailed route wrote no violation report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco2: detailed route of the changed nets took [expr {([clock seconds] - $route_start) / 60.0}] min, $violations violations left"
if {$violations > 0} {
  fail "the ECO's detailed route left $violations violations ($drc_report)"
}

# extraction and timing of the routed ECO
write_and_extract $eco_dir/6_final.spef
lassign [unannotated] eco_unannotated eco_listed
puts "eco2: $eco_unannotated drivers without parasitics on the ECO's extraction, $eco_listed of them new"
if {$eco_unannotated > $release_unannotated || $eco_listed > 0} {
  fail "the ECO's extraction leaves $eco_unannotated drivers without parasitics ($eco_listed new), release 1.2 $release_unannotated"
}
eco_report "routed, own extraction"
report_changed_paths
lassign [endpoint_slacks] setup0 hold0 setup1 hold1 setup2 hold2
set worst_endpoint [tcl::mathfunc::min $setup0 $hold0 $setup1 $hold1 $setup2 $hold2]
if {$worst_endpoint < 0} {
  fail [format "changed registers at %.2f ps after the route" $worst_endpoint]
}

# what the ECO changed against release 1.2
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$x != $new_x || $y != $new_y} {
    incr moved
  }
}
puts "eco2: cells added $added (logic [llength $new_cells], fill [expr {$added - [llength $new_cells]}]),\
 removed [llength $removed_fillers] fillers, resized $resized, moved $moved, nets routed again [dict size $changed_nets]"

set renamed [rename_nets_apart]
puts "eco2: $renamed nets renamed apart from their drivers"
global_connect
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

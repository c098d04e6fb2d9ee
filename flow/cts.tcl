source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/3_place.odb
set ::flow_straps_free 1
read_constraints constraints/whitecap_cce_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu [expr {double($microns)}] }

set trunk_buffer BUFx24_ASAP7_75t_SL
set branch_buffer BUFx24_ASAP7_75t_SL
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set pad_buffer BUFx12f_ASAP7_75t_SL
set macro_buffer BUFx16f_ASAP7_75t_SL
set regions {r1 r2 r3 r4}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && ([$mterm getIoType] eq "OUTPUT") == $output} {
      return $iterm
    }
  }
  return NULL
}

proc add_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc load_pins {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Moves the given loads of a net behind a new buffer, which drives a new net.
proc split_net {net loads name master x y} {
  set buffer [add_buffer $name $master $x $y]
  set out [odb::dbNet_create [ord::get_db_block] $name]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [signal_pin $buffer 0] connect $net
  [signal_pin $buffer 1] connect $out
  return $buffer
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

# True when a port reaches the pin through at most depth gates.
proc samples_port {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL" || [regexp {^(DFF|SDF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [samples_port $input [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# spare flops
# Each spare flop leaves the core_clk port for the clock net of the nearest
# flop, so that it joins that flop's region or domain and the tree builder
# hangs it on the leaf cluster there.
set flops {}
set spare_flops {}
set spare_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [[$inst findITerm CLK] getNet]]
  }
}
foreach spare $spare_flops {
  lassign [$spare getLocation] sx sy
  set nearest {}
  set best -1
  foreach flop $flops {
    lassign $flop x y net
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set clock_pin [$spare findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $nearest
  dict incr spare_clocks [$nearest getName]
}
puts "cts: [llength $spare_flops] spare flops on the clock nets of their nearest flops: $spare_clocks"

# regional gates
# Each gate and its enable flop stand halfway from the clock pin to the
# centre of the region's sinks, and a head buffer further on drives the
# region's tree, so that no trunk wire is longer than about 70 um and the
# gate stays two buffer levels from the pin. The gate is the kit's strongest
# ICG, since it drives the wire to the head buffer. The enable path stays a
# flop and a short wire.
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [um [[$block getCoreArea] yMin]]
set gate_share 0.5
set head_share 0.8
proc toward {x y share} {
  global root_x root_y
  list [expr {$root_x + $share * ($x - $root_x)}] [expr {$root_y + $share * ($y - $root_y)}]
}
foreach region $regions {
  set gate [$block findInst u_gate_$region.u_cell]
  set enable_flop [$block findInst u_gate_$region.enable_reg]
  if {$gate eq "NULL" || $enable_flop eq "NULL"} {
    fail "regional gate or enable flop of $region not found"
  }
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
  set gated_net [[signal_pin $gate 1] getNet]
  set region_centre($region) [centroid [load_pins $gated_net]]
  lassign [toward {*}$region_centre($region) $gate_share] x y
  $gate setLocation [dbu $x] [dbu $y]
  set gate_location($region) [list $x $y]
  if {[samples_port [$enable_flop findITerm D] 6]} {
    puts "cts: u_gate_$region.enable_reg samples a port and stays where placement put it"
    continue
  }
  $enable_flop setLocation [dbu [expr {$x - 2.0}]] [dbu $y]
}
detailed_placement

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the flops. Their clock pins are taken off the nets here and
# hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins held off the tree"

# core_clk trunk
# A root buffer at the pin feeds one branch buffer per region and one for
# each group of ungated sinks. The branch buffers stand near the pin, a
# third of the way to their gates, so that the root net's five short legs
# and each branch buffer's single wire to its gate stay within the clock
# path slew limit. A root buffer per branch loaded the pin with 15 fF and
# cost every sink 40 ps.
set gate_pins {}
foreach region $regions {
  set gate_pin($region) [[$block findInst u_gate_$region.u_cell] findITerm CLK]
  lappend gate_pins $gate_pin($region)
}
set free_loads [lmap iterm [load_pins $clock_net] {expr {$iterm in $gate_pins ? [continue] : $iterm}}]
set root [split_net $clock_net [load_pins $clock_net] clock_root $trunk_buffer $root_x $root_y]
set trunk_net [[signal_pin $root 1] getNet]
set branch_share 0.33

foreach region $regions {
  lassign $gate_location($region) x y
  split_net $trunk_net [list $gate_pin($region)] clock_trunk_$region $branch_buffer \
    {*}[toward $x $y [expr {$branch_share * $gate_share}]]
  set gated_net [[signal_pin [$block findInst u_gate_$region.u_cell] 1] getNet]
  split_net $gated_net [load_pins $gated_net] [$gated_net getName]_root $branch_buffer \
    {*}[toward {*}$region_centre($region) $head_share]
}

# Ungated sinks get a buffer in place of the gate's stage, so that their
# trees start as late as the regional ones. The RX port strip on the west
# edge has a branch and a tree of its own, apart from the clock control
# flops and synchronizers spread over the core.
set strip_edge [expr {[um [[$block getCoreArea] xMin]] + 10.0}]
set strip_loads {}
set logic_loads {}
foreach iterm $free_loads {
  if {[um [lindex [[$iterm getInst] getLocation] 0]] < $strip_edge} {
    lappend strip_loads $iterm
  } else {
    lappend logic_loads $iterm
  }
}
foreach {branch loads head} [list strip $strip_loads clock_port_strip free $logic_loads clock_free] {
  lassign [centroid $loads] x y
  set branch_buffer_inst [split_net $trunk_net $loads clock_trunk_$branch $branch_buffer \
    {*}[toward $x $y [expr {$branch_share * $gate_share}]]]
  set stage [split_net [[signal_pin $branch_buffer_inst 1] getNet] $loads $head $branch_buffer \
    {*}[toward $x $y $gate_share]]
  split_net [[signal_pin $stage 1] getNet] $loads ${head}_root $branch_buffer {*}[toward $x $y $head_share]
}
puts "cts: [llength $strip_loads] ungated sinks in the west strip, [llength $logic_loads] elsewhere"

# emu_clk and hclk
# Their pins get a root buffer in place, so that the port's driver sees one
# short wire and the tree starts at the pin. The buffer is a BUFx6f, since
# the port's driving cell in the constraints is a BUFx2: release 1.1's
# BUFx12f there read 59.0 ps at its input at SS, and a BUFx6f on the same
# wire 49.7 ps.
set port_buffer BUFx6f_ASAP7_75t_SL
foreach clock {emu_clk hclk} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [um [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]]
  set y [um [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]]
  set net [$port getNet]
  split_net $net [load_pins $net] ${clock}_root $port_buffer $x $y
}
detailed_placement

# Release 1.1's port buffers ended 38 um from their pins after the tree and
# repair steps below, so they are held where legalisation put them.
proc report_port_buffers {} {
  set block [ord::get_db_block]
  foreach clock {emu_clk hclk} {
    set box [[$block findBTerm $clock] getBBox]
    lassign [[$block findInst ${clock}_root] getLocation] x y
    puts [format "cts: %s_root at (%.1f, %.1f) um, %.1f um from its pin" $clock [um $x] [um $y] \
      [um [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]]
  }
}
foreach clock {emu_clk hclk} {
  [$block findInst ${clock}_root] setPlacementStatus FIRM
}
report_port_buffers

# trees
set leaf_nets {}
foreach region $regions {
  lappend leaf_nets [$block findNet "[[[signal_pin [$block findInst u_gate_$region.u_cell] 1] getNet] getName]_root"]
}
lappend leaf_nets [$block findNet clock_port_strip_root] [$block findNet clock_free_root] [$block findNet emu_clk_root] [$block findNet hclk_root]
set leaf_names [lmap net $leaf_nets {$net getName}]
puts "cts: trees below $leaf_names"
clock_tree_synthesis -clk_nets $leaf_names -buf_list $tree_buffers -root_buf [lindex $tree_buffers 0] \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 35 \
  -apply_ndr none
detailed_placement

# SRAMs on the register tree
# Each SRAM gets a buffer beside its clock pins, fed one level above the
# nearest leaf buffer of its own branch, because the buffer with both clock
# pins (50 fF) as its load is a level slower than a leaf.
proc tree_buffers_below {net} {
  set found {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found $inst
      lappend found {*}[tree_buffers_below [[signal_pin $inst 1] getNet]]
    }
  }
  return $found
}
set leaf_buffers {}
foreach net $leaf_nets {
  foreach buffer [tree_buffers_below $net] {
    set has_flop 0
    foreach iterm [load_pins [[signal_pin $buffer 1] getNet]] {
      if {![is_buffer [$iterm getInst]]} {
        set has_flop 1
        break
      }
    }
    if {$has_flop} {
      dict lappend leaf_buffers [$net getName] $buffer
    }
  }
}
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  dict lappend macro_pins [[$iterm getInst] getName]/$net_name $iterm
}
dict for {key iterms} $macro_pins {
  lassign [split $key /] inst_name net_name
  if {![dict exists $leaf_buffers $net_name]} {
    set net_name ${net_name}_root
  }
  lassign [[lindex $iterms 0] getAvgXY] ok pin_x pin_y
  set nearest NULL
  set best 1e12
  foreach buffer [dict get $leaf_buffers $net_name] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  set parent [[signal_pin $nearest 0] getNet]
  set upper [[$parent getFirstOutput] getInst]
  if {[is_buffer $upper]} {
    set parent [[signal_pin $upper 0] getNet]
  }
  set name "clock_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]_$net_name"
  set buffer [add_buffer $name $macro_buffer [expr {[um $pin_x] - 3.0}] [um $pin_y]]
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  [signal_pin $buffer 0] connect $parent
  [signal_pin $buffer 1] connect $out
  foreach iterm $iterms {
    $iterm connect $out
  }
}
detailed_placement

# far sinks
# A flop that the tree builder hung on a leaf buffer more than 30 um away
# moves to the nearest leaf buffer of the same branch, if that is less than
# half as far. On route r9, rx_accept_reg sat 124 um from the other 12 sinks
# of its port strip leaf net and read 73 ps on the global route's estimates.
set far_sink_um 30.0
set moved_sinks 0
dict for {net_name buffers} $leaf_buffers {
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    foreach iterm [load_pins [[signal_pin $buffer 1] getNet]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      set distance [um [expr {abs($x - $bx) + abs($y - $by)}]]
      if {$distance <= $far_sink_um} continue
      set nearest NULL
      set best $distance
      foreach other $buffers {
        lassign [$other getLocation] ox oy
        set other_distance [um [expr {abs($x - $ox) + abs($y - $oy)}]]
        if {$other_distance < $best} {
          set nearest $other
          set best $other_distance
        }
      }
      if {$nearest eq "NULL" || $best > $distance / 2} continue
      $iterm disconnect
      $iterm connect [[signal_pin $nearest 1] getNet]
      incr moved_sinks
      puts [format "cts: %s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$buffer getName] $distance [$nearest getName] $best]
    }
  }
}
puts "cts: $moved_sinks far sinks moved to a nearer leaf buffer"

# clock slew
# The tree builder sizes for the library's 320 ps transition limit, so every
# tree net whose slowest load sees more than the target at the slow corner
# gets a stronger driver. Splitting nets here added a level under part of a
# branch and spread its arrivals by 40 ps, and a buffer every 60 um in the
# tree builder added 30 ps to every branch, so neither is done. The target
# leaves room for the routed wires, which read about a quarter slower than
# the estimate.
set slew_target 45.0
set buffer_ladder {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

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
      if {[is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        set out [[signal_pin $inst 1] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $nets
}

proc pin_slew {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max
}

# enable flops
# The regional gates' enable flops stand beside their gates, apart from one
# another and from the ungated sinks, and the tree builder hung three of
# them and a sweep flop on one upper-level buffer of the ungated tree: on
# route r4 the region 1 enable flop's clock pin read 64.2 ps at the typical
# corner over that wire. An enable flop far from its driver gets a buffer of
# its own beside it, so that its clock pin sees a short wire.
set far_limit 20.0
set far_buffers 0
foreach region $regions {
  set flop [$block findInst u_gate_$region.enable_reg]
  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    fail "clock pin of u_gate_$region.enable_reg has no driver"
  }
  lassign [$flop getLocation] x y
  lassign [[$driver getInst] getLocation] dx dy
  set distance [um [expr {abs($x - $dx) + abs($y - $dy)}]]
  if {$distance <= $far_limit} continue
  split_net $net [list $clock_pin] clock_enable_$region BUFx4f_ASAP7_75t_SL [expr {[um $x] - 1.5}] [um $y]
  incr far_buffers
  puts [format "cts: u_gate_%s.enable_reg %.1f um from its tree buffer, buffered beside it" $region $distance]
}
puts "cts: $far_buffers enable flops buffered"
detailed_placement

# A tree net still over the target with the strongest buffer as its driver
# (on route r4, a region 3 buffer with 18 leaf buffers and 73 fF, whose
# leaf inputs read up to 127 ps at SS) is split in two at the median of its
# loads along its longer side. The second half gets a copy of the buffer fed
# from the same input net, so that both halves keep their level; each buffer
# moves halfway towards its half's centre.
proc clone_buffer {inst net} {
  set block [ord::get_db_block]
  set loads [load_pins $net]
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set half [expr {[llength $ordered] / 2}]
  set first [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
  lassign [$inst getLocation] bx by
  set name [$inst getName]_half
  lassign [centroid $second] cx cy
  set copy [split_net [[signal_pin $inst 0] getNet] {} $name [[$inst getMaster] getName] \
    [expr {([um $bx] + $cx) / 2}] [expr {([um $by] + $cy) / 2}]]
  set out [[signal_pin $copy 1] getNet]
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $out
  }
  lassign [centroid $first] cx cy
  $inst setLocation [dbu [expr {([um $bx] + $cx) / 2}]] [dbu [expr {([um $by] + $cy) / 2}]]
  puts [format "cts: %s split, %d and %d loads" [$inst getName] [llength $first] [llength $second]]
}

set cloned 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set resized 0
  set worst 0.0
  foreach net [tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set loads [load_pins $net]
    set slews [lmap iterm $loads {pin_slew $iterm}]
    set slowest [tcl::mathfunc::max 0.0 {*}$slews]
    set worst [expr {max($worst, $slowest)}]
    if {$slowest <= $slew_target} continue
    set inst [$driver getInst]
    set step [lsearch $buffer_ladder [[$inst getMaster] getName]]
    if {$step >= 0 && $step < [llength $buffer_ladder] - 1} {
      $inst swapMaster [$db findMaster [lindex $buffer_ladder [expr {$step + 1}]]]
      incr resized
    } elseif {$step == [llength $buffer_ladder] - 1 && [string match clkbuf_* [$inst getName]]
              && ![string match *_half [$inst getName]] && [$block findInst [$inst getName]_half] eq "NULL"
              && [llength $loads] >= 4} {
      clone_buffer $inst $net
      incr resized
      incr cloned
    }
  }
  puts [format "cts: slew round %d, worst %.1f ps, %d buffers resized or cloned" $round $worst $resized]
  if {!$resized} break
  detailed_placement
}

# branch balance
# Early branch heads are padded with buffers until every sink lies within
# the skew budget of the latest sink, and no branch is padded past the
# latest sink, so that padding never raises the worst insertion.
proc sinks_below {net} {
  set found {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[sinks_below [[signal_pin $inst 1] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc late_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  expr {$latest * 1e12}
}

set_propagated_clock [all_clocks]
set core_branches [lrange $leaf_names 0 5]
foreach net_name $core_branches {
  set branch_sinks($net_name) [sinks_below [$block findNet $net_name]]
  set padding($net_name) 0
}
set skew_budget 64.0
set pad_step 14.0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest 0.0
  foreach net_name $core_branches {
    set times [lmap iterm $branch_sinks($net_name) {late_arrival $iterm}]
    set early($net_name) [tcl::mathfunc::min {*}$times]
    set late($net_name) [tcl::mathfunc::max {*}$times]
    set latest [expr {max($latest, $late($net_name))}]
    puts [format "cts: round %d %-10s %5d sinks  mean %6.1f  min %6.1f  max %6.1f ps" $round $net_name \
      [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $early($net_name) $late($net_name)]
  }
  set padded 0
  foreach net_name $core_branches {
    if {$latest - $early($net_name) <= $skew_budget || $late($net_name) + $pad_step > $latest} continue
    set net [$block findNet $net_name]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    incr padding($net_name)
    split_net $net [load_pins $net] ${net_name}_pad$padding($net_name) $pad_buffer [expr {[um $x] + 1.0}] [um $y]
    incr padded
  }
  if {!$padded} break
  detailed_placement
}

# timing repair with the tree's own latencies
set ::clock_tree_built 1
read_constraints constraints/whitecap_cce_func.sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -max_passes 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
write_db $flow_dir/4_cts.odb

# reports
estimate_parasitics -placement
set buffer_count 0
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || [string match clkbuf* [$inst getName]] || [string match *_pad* [$inst getName]]} {
    incr buffer_count
  }
}
puts "cts: $buffer_count clock buffers"
report_port_buffers
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

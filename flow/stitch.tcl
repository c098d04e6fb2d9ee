source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/4_cts.odb
set ::flow_straps_free 1
set ::clock_tree_built 1
read_constraints constraints/whitecap_cce_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }

set core_chains 14
set band_um 16.0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# clock of each scan flop
# A flop's clock is traced back through the tree's buffers and the regional
# gates to a clock port. The region is the gate it passes, or "free" for
# ungated sinks.
proc clock_source {net} {
  set region free
  for {set level 0} {$level < 32} {incr level} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $region]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$region eq "free" && [regexp {^u_gate_(r[1-4])\.} [$inst getName] -> gate]} {
        set region $gate
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return {}
    }
  }
  return {}
}

# early clock arrival at a pin, over both corners, in ps
proc early_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set earliest 1e12
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set earliest [expr {min($earliest, [[$paths next] arrival])}]
  }
  $paths finish
  expr {$earliest * 1e12}
}

# Synchronizer stages stay out of the chains, with SI joined to D, so that a
# first stage feeds only its second stage in every mode. The second stage is
# found behind the synchronous reset, which synthesis may build as up to
# three gates (an inverter and an AND, say).
proc next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} continue
        if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[$load getMaster] getName]]} {
            lappend found [$load getName]
          }
          continue
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}
set left_out {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [regexp {_sync\.meta} [$inst getName]]} {
    set second [next_stage $inst]
    if {[llength $second] != 1} {
      fail "synchronizer stage [$inst getName] feeds [llength $second] flops"
    }
    lappend left_out [$inst getName] {*}$second
  }
}

# scan flops with their leaf clock net and clock arrival
estimate_parasitics -placement
sta::worst_slack_cmd min
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set name [$inst getName]
  if {$name in $left_out} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set source [clock_source $leaf]
  if {$source eq {}} {
    fail "no clock port found for scan flop $name"
  }
  lassign $source clock region
  if {$clock ni {core_clk emu_clk hclk}} {
    fail "scan flop $name on unexpected clock $clock"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $clock $region [$leaf getName] [um $x] [um $y] [early_arrival $clock_pin]]
}
puts "stitch: [llength $flops] scan flops, [llength $left_out] synchronizer stages left out"

# leaf clusters
# The flops of one leaf clock net form a cluster. Clusters are laid out in
# bands that alternate in direction, region by region, so that a run of
# clusters covers one area of the core.
proc cluster_order {entries band} {
  set members [dict create]
  foreach entry $entries {
    dict lappend members [lindex $entry 3] $entry
  }
  set keyed {}
  dict for {leaf group} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 4]}]
      set sum_y [expr {$sum_y + [lindex $entry 5]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? 10000.0 - $x : $x}]
    lappend keyed [list [expr {$row * 10000.0 + $along}] $group]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[lindex $item 1]
  }
  return $ordered
}

# order inside a chain
# A chain takes whole clusters in the band order, and only reorders them
# within a window of the next four, so that its wire stays short. Of those
# four that have a flop within 12 um of the last one (or the nearest, if
# none has), the next is the latest one whose clock does not arrive after
# the last flop's, so that the clock arrival along the chain falls slowly;
# failing that, it is the one with the least rise. The first of the four is
# taken once it has been passed over three times, so that no cluster is left
# behind for a whole band. A scan path holds about 17 ps of rise at FF with
# no margin (runs/scan_order.rst). Inside a cluster the flops follow the
# nearest neighbour.
set window_count 4
set reach_um 12.0

proc nearest_walk {entries x y} {
  set walk {}
  while {[llength $entries]} {
    set best 0
    set best_distance 1e12
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 4] - $x) + abs([lindex $entry 5] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend walk $entry
    set x [lindex $entry 4]
    set y [lindex $entry 5]
  }
  return $walk
}

proc next_fragment {window arrival} {
  set best -1
  set best_rise -1e12
  set index 0
  foreach fragment $window {
    set rise [expr {[lindex $fragment 0] - $arrival}]
    if {$rise <= 0.0 && $rise > $best_rise} {
      set best $index
      set best_rise $rise
    }
    incr index
  }
  if {$best >= 0} {
    return $best
  }
  set best_rise 1e12
  set index 0
  foreach fragment $window {
    set rise [expr {[lindex $fragment 0] - $arrival}]
    if {$rise < $best_rise} {
      set best $index
      set best_rise $rise
    }
    incr index
  }
  return $best
}

proc fragment_distance {fragment x y} {
  tcl::mathfunc::min {*}[lmap entry [lindex $fragment 2] {expr {abs([lindex $entry 4] - $x) + abs([lindex $entry 5] - $y)}}]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_chain {entries index} {
  global window_count reach_um
  lassign [port_location "scan_in\[$index\]"] x y
  set fragments {}
  set previous {}
  foreach entry $entries {
    set key [lrange $entry 2 3]
    if {$key ne $previous} {
      lappend fragments {}
      set previous $key
    }
    lset fragments end [concat [lindex $fragments end] [list $entry]]
  }
  set remaining {}
  foreach group $fragments {
    set arrivals [lmap entry $group {lindex $entry 6}]
    lappend remaining [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $group 0 2] $group]
  }
  set order {}
  set arrival 1e12
  set passed 0
  set region [lindex $remaining 0 1]
  while {[llength $remaining]} {
    set window {}
    foreach fragment [lrange $remaining 0 [expr {$window_count - 1}]] {
      if {[lindex $fragment 1] ne $region} break
      lappend window $fragment
    }
    if {![llength $window]} {
      set region [lindex $remaining 0 1]
      set arrival 1e12
      continue
    }
    set near {}
    set nearest 0
    set nearest_distance 1e12
    set index 0
    foreach fragment $window {
      set distance [fragment_distance $fragment $x $y]
      if {$distance <= $reach_um} {
        lappend near $index
      }
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    if {$passed >= 3} {
      set best 0
    } elseif {[llength $near]} {
      set best [lindex $near [next_fragment [lmap index $near {lindex $window $index}] $arrival]]
    } else {
      set best $nearest
    }
    set passed [expr {$best == 0 ? 0 : $passed + 1}]
    set walk [nearest_walk [lindex $remaining $best 2] $x $y]
    set remaining [lreplace $remaining $best $best]
    lappend order {*}$walk
    lassign [lindex $walk end] - - - - x y arrival
  }
  return $order
}

# chains
# The core_clk cluster order is cut into 14 pieces of equal length; chain 14
# is emu_clk and 15 hclk.
set core_order {}
foreach region {r1 r2 r3 r4 free} {
  set members [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $flops core_clk] $region]
  puts "stitch: core_clk $region [llength $members] flops"
  lappend core_order {*}[cluster_order $members $band_um]
}
set total [llength $core_order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list core_clk [order_chain [lrange $core_order $first $last] $chain]]
}
set index $core_chains
foreach clock {emu_clk hclk} {
  lappend chains [list $clock [order_chain [cluster_order [lsearch -all -inline -index 1 $flops $clock] $band_um] $index]]
  incr index
}

# ports
# scan_in goes through its input buffer if placement gave it one; the
# scan_out buffer's input moves from the tie cell to the chain's last flop.
# A scan input that placement left without a buffer (it had no load then)
# gets one at its pin here, so that the port drives one short wire.
proc input_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          return [$out getNet]
        }
      }
    }
  }
  set name "scan_in_buffer_[regsub -all {[^A-Za-z0-9]+} $port_name _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  puts "stitch: buffer added at $port_name"
  return $out
}
proc output_pin {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  fail "scan output $port_name has no port buffer"
}

# stitching
# A lockup latch (transparent while its clock is low) clocked like the
# launching flop goes in where a chain passes from one regional gate to
# another or to the ungated flops.
set lockups 0
set hops 0
set cross_hops 0
set rises 0
set worst_rise 0.0
set hop_length 0.0
set rise_bins {-1e9 -8.0 -4.0 0.0 4.0 8.0 16.0}
set rise_counts [lrepeat [llength $rise_bins] 0]
file mkdir $flow_dir/reports
set hop_file [open $flow_dir/reports/scan_hops.txt w]
puts $hop_file "# chain launch capture leaf_change rise_ps distance_um"
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# generated by flow/stitch.tcl: scan chains in shift order, scan_in first"
set index 0
foreach chain $chains {
  lassign $chain clock members
  if {![llength $members]} {
    fail "scan chain $index is empty"
  }
  set from [input_net scan_in\[$index\]]
  set previous {}
  set elements {}
  set latch_count 0
  foreach entry $members {
    lassign $entry inst clock region leaf x y arrival
    if {$previous ne {}} {
      lassign $previous previous_inst - previous_region previous_leaf px py previous_arrival
      incr hops
      set hop_length [expr {$hop_length + abs($x - $px) + abs($y - $py)}]
      set rise [expr {$arrival - $previous_arrival}]
      set change [expr {$leaf ne $previous_leaf}]
      puts $hop_file [format "%d %s %s %d %.1f %.1f" $index [$previous_inst getName] [$inst getName] $change $rise \
        [expr {abs($x - $px) + abs($y - $py)}]]
      if {$change} {
        incr cross_hops
        if {$rise > 0.0} {
          incr rises
          set worst_rise [expr {max($worst_rise, $rise)}]
        }
        set bin [expr {[llength $rise_bins] - 1}]
        while {$rise < [lindex $rise_bins $bin]} {
          incr bin -1
        }
        lset rise_counts $bin [expr {[lindex $rise_counts $bin] + 1}]
      }
      if {$region ne $previous_region} {
        set latch_name scan_lockup_$lockups
        set latch [odb::dbInst_create $block $lockup_master $latch_name]
        lassign [$previous_inst getLocation] lx ly
        $latch setLocation $lx $ly
        $latch setPlacementStatus PLACED
        set latch_out [odb::dbNet_create $block ${latch_name}_q]
        [$latch findITerm D] connect $from
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_out
        set from $latch_out
        lappend elements $latch_name
        incr lockups
        incr latch_count
      }
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $from
    set from [[$inst findITerm QN] getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_qn_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
      [$inst findITerm QN] connect $from
    }
    set previous $entry
    lappend elements [$inst getName]
  }
  set out_pin [output_pin scan_out\[$index\]]
  set old [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $from
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
  puts $chain_file "chain $index $clock [expr {[llength $elements] - $latch_count}] $latch_count"
  foreach name $elements {
    puts $chain_file [string map {\\ {}} $name]
  }
  puts [format "stitch: chain %2d %-8s %5d flops %d lockup latches" $index $clock \
    [expr {[llength $elements] - $latch_count}] $latch_count]
  incr index
}
close $chain_file
close $hop_file
puts "stitch: $lockups lockup latches"
puts [format "stitch: %d scan paths, %d between leaf clock nets, %d of them with a later capture clock (worst %.1f ps)" \
  $hops $cross_hops $rises $worst_rise]
puts [format "stitch: %.0f um of flop-to-flop distance in the chains" $hop_length]
set labels {"under -8" "-8 to -4" "-4 to 0" "0 to 4" "4 to 8" "8 to 16" "16 and over"}
foreach label $labels count $rise_counts {
  puts [format "stitch: clock rise %-12s ps at %4d scan paths between leaf nets" $label $count]
}

detailed_placement
check_placement -verbose
global_connect

foreach mode {func shift} {
  set ::flow_straps_free [expr {$mode eq "shift"}]
  read_constraints constraints/whitecap_cce_$mode.sdc
  check_constrained
}

write_db $flow_dir/4_stitch.odb

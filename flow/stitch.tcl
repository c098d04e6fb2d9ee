source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }

set core_chains 14
set band_um 5.4
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# clock of each scan flop
# A flop's clock is traced back through buffers and the regional gates to a
# clock port. The region is the gate it passes, or "free" for ungated sinks.
proc clock_source {net} {
  set region free
  for {set level 0} {$level < 16} {incr level} {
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

# Synchronizer stages stay out of the chains, with SI joined to D, so that a
# first stage feeds only its second stage in every mode. The second stage is
# found one gate (the synchronous reset) behind the first.
proc next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$load getMaster] isBlock] && ![regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$load getMaster] getName]]} {
      foreach out [$load getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [[$iterm getInst] getName]
      }
    }
  }
  return $found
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
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {$name in $left_out} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq {}} {
    fail "no clock port found for scan flop $name"
  }
  lassign $source clock region
  lassign [$inst getLocation] x y
  lappend flops [list $inst $clock $region [um $x] [um $y]]
}
puts "stitch: [llength $flops] scan flops, [llength $left_out] synchronizer stages left out"

# order by location
# Flops run in bands of two rows, alternating direction, so that chain
# neighbours are close. Core flops go region by region, ungated last.
proc by_row {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst clock region x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? 10000.0 - $x : $x}]
    lappend keyed [list [expr {$row * 10000.0 + $along}] $entry]
  }
  lmap item [lsort -real -index 0 $keyed] {lindex $item 1}
}

set core_order {}
foreach region {r1 r2 r3 r4 free} {
  set members [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $flops core_clk] $region]
  puts "stitch: core_clk $region [llength $members] flops"
  lappend core_order {*}[by_row $members $band_um]
}
foreach entry $flops {
  set clock [lindex $entry 1]
  if {$clock ni {core_clk emu_clk hclk}} {
    fail "scan flop [[lindex $entry 0] getName] on unexpected clock $clock"
  }
}

# chains
# The core_clk order is cut into equal pieces; chain 14 is emu_clk and 15 hclk.
set total [llength $core_order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list core_clk [lrange $core_order $first $last]]
}
foreach clock {emu_clk hclk} {
  lappend chains [list $clock [by_row [lsearch -all -inline -index 1 $flops $clock] $band_um]]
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

set lockups 0
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# generated by flow/stitch.tcl: scan chains in shift order, scan_in first"
set index 0
foreach chain $chains {
  lassign $chain clock members
  if {![llength $members]} {
    fail "scan chain $index is empty"
  }
  set from [input_net scan_in\[$index\]]
  set from_clock NULL
  set elements {}
  set latch_count 0
  foreach entry $members {
    lassign $entry inst clock region x y
    set clock_net [[$inst findITerm CLK] getNet]
    # lockup latch where the chain passes to another gated clock
    if {$from_clock ne "NULL" && $from_clock ne $clock_net} {
      set latch_name scan_lockup_$lockups
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set previous [lindex $elements end]
      lassign [[$block findInst $previous] getLocation] px py
      $latch setLocation $px $py
      $latch setPlacementStatus PLACED
      set latch_out [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm D] connect $from
      [$latch findITerm CLK] connect $from_clock
      [$latch findITerm Q] connect $latch_out
      set from $latch_out
      lappend elements $latch_name
      incr lockups
      incr latch_count
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $from
    set from [[$inst findITerm QN] getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_qn_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
      [$inst findITerm QN] connect $from
    }
    set from_clock $clock_net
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
puts "stitch: $lockups lockup latches"

detailed_placement
check_placement -verbose
global_connect

foreach mode {func shift} {
  set ::flow_straps_free [expr {$mode eq "shift"}]
  read_constraints constraints/whitecap_cce_$mode.sdc
  check_constrained
}

write_db $flow_dir/3_stitch.odb

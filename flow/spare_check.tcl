source flow/libraries.tcl
source flow/spare_plan.tcl

set lines {}
proc say {line} {
  lappend ::lines $line
  puts $line
}

set faults [dict create]
proc fault {item message} {
  dict lappend ::faults $item $message
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
}

# distance from a point to the nearest point of a box, all in um
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  expr {hypot($dx, $dy)}
}

proc is_spare {name} {
  regexp {^spare_g\d+_[a-z]+\d+$} $name
}

proc is_tie {inst} {
  regexp {^TIE(LO|HI)} [[$inst getMaster] getName]
}

# spare cells of a block by group
proc spare_cells {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_[a-z]+\d+$} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
  }
  return $groups
}

# clock port of a flop's clock net, and the regional gate on the way or
# "free", traced through the tree's buffers and inverters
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
      if {$region eq "free" && [regexp {^u_gate_(r\d+)\.} [$inst getName] -> gate]} {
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
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc clock_domain {net} {
  set source [clock_source $net]
  if {![llength $source]} {
    return {}
  }
  lassign $source port region
  if {$region ne "free"} {
    return $region
  }
  if {$port in {core_clk emu_clk hclk}} {
    return $port
  }
  return {}
}

# The plan's names carry bare brackets, the database's may escape them.
proc find_register {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc check {} {
  global spare_rows spare_flop_distance spare_area_share spare_eco_distance spare_eco_registers spare_eco2_gates

  set database $::env(DATABASE)
  set floorplan_file $::env(FLOORPLAN)
  foreach file [list $database $floorplan_file] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_db $database
  set block [ord::get_db_block]
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set floorplan [[$floorplan_db getChip] getBlock]
  say "spare check: $database against the floorplan $floorplan_file"

  set planned [spare_cells $floorplan]
  set groups [spare_cells $block]

  # groups
  if {![dict size $planned]} {
    fault groups "the floorplan database holds no spare group"
  }
  foreach group [lsort [dict keys $planned]] {
    if {![dict exists $groups $group]} {
      set x 1e9
      set y 1e9
      foreach inst [dict get $planned $group] {
        set box [$inst getBBox]
        set x [expr {min($x, [um [$box xMin]])}]
        set y [expr {min($y, [um [$box yMin]])}]
      }
      fault groups [format "%s missing (at %.2f, %.2f um in the floorplan)" $group $x $y]
    }
  }
  foreach group [lsort [dict keys $groups]] {
    if {![dict exists $planned $group]} {
      fault groups "$group is not in the floorplan"
    }
  }
  if {[dict size $groups] != [dict size $planned]} {
    fault groups "[dict size $groups] groups, the floorplan holds [dict size $planned]"
  }
  set cell_count 0
  dict for {group cells} $groups {
    incr cell_count [llength $cells]
  }
  say "spare check: [dict size $groups] groups of [dict size $planned] in the floorplan, $cell_count spare cells"

  # masters and counts by row
  dict for {group cells} $groups {
    set found [dict create]
    foreach inst $cells {
      regexp {^spare_g\d+_([a-z]+)\d+$} [$inst getName] -> row
      if {![dict exists $spare_rows $row]} {
        fault masters "[$inst getName] is in row $row, which the plan does not have"
        continue
      }
      dict incr found $row,[[$inst getMaster] getName]
    }
    dict for {row plan} $spare_rows {
      set masters [dict create]
      foreach {master count} $plan {
        dict incr masters $master $count
      }
      dict for {master count} $masters {
        set have [expr {[dict exists $found $row,$master] ? [dict get $found $row,$master] : 0}]
        if {$have != $count} {
          fault masters "$group row $row: $have $master, plan $count"
        }
      }
      dict for {key have} $found {
        lassign [split $key ,] found_row master
        if {$found_row eq $row && ![dict exists $masters $master]} {
          fault masters "$group row $row: $have $master, which the plan does not have"
        }
      }
    }
  }

  # inputs on tie nets, outputs open, tie nets within their group
  # The spare flop's clock is the one input on a clock net, since a tied
  # clock pin fails check_setup as unclocked.
  dict for {group cells} $groups {
    foreach inst $cells {
      set tie [is_tie $inst]
      set flop [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$inst getName]/[$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
          if {$net eq "NULL"} {
            fault inputs "$pin floating (no net)"
            continue
          }
          if {$flop && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK")} {
            if {[clock_domain $net] eq {}} {
              fault inputs "$pin on [$net getName], which reaches no clock port"
            }
            continue
          }
          set drivers {}
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lappend drivers $other
            }
          }
          set tied [expr {[llength $drivers] > 0 && ![llength [$net getBTerms]]}]
          foreach driver $drivers {
            if {![is_tie [$driver getInst]]} {
              set tied 0
            }
          }
          if {!$tied} {
            set names [lmap driver $drivers {
              string cat [[$driver getInst] getName]/[[$driver getMTerm] getName]
            }]
            lappend names {*}[lmap port [$net getBTerms] {$port getName}]
            fault inputs "$pin on [$net getName], driven by [expr {[llength $names] ? [join $names {, }] : {nothing}}], not by a tie cell"
          }
        } elseif {$net ne "NULL" && !$tie} {
          set loads [llength [$net getITerms]]
          incr loads [expr {[llength [$net getBTerms]] - 1}]
          fault outputs "$pin drives [$net getName] ($loads loads)"
        } elseif {$net ne "NULL"} {
          foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {$other eq $iterm} continue
            if {![string match ${group}_* $name] || ![$other isInputSignal]} {
              fault outputs "tie net [$net getName] of $pin reaches $name/[[$other getMTerm] getName]"
            }
          }
          foreach port [$net getBTerms] {
            fault outputs "tie net [$net getName] of $pin reaches port [$port getName]"
          }
        }
      }
    }
  }

  # placement as the floorplan left it
  # The cells of a missing group are counted with the group above.
  dict for {group cells} $planned {
    if {![dict exists $groups $group]} continue
    foreach planned_inst $cells {
      set name [$planned_inst getName]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fault placement "$name removed"
        continue
      }
      lassign [$planned_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      if {$x0 != $x1 || $y0 != $y1} {
        fault placement [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name [um $x0] [um $y0] [um $x1] [um $y1]]
      }
      if {[$planned_inst getOrient] ne [$inst getOrient]} {
        fault placement "$name re-oriented from [$planned_inst getOrient] to [$inst getOrient]"
      }
      if {[[$planned_inst getMaster] getName] ne [[$inst getMaster] getName]} {
        fault placement "$name resized from [[$planned_inst getMaster] getName] to [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        fault placement "$name is [$inst getPlacementStatus], not FIRM"
      }
    }
  }

  # area
  set spare_area 0.0
  set cell_area 0.0
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$inst getName]
    if {[is_spare $name]} {
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    if {[regexp {^(DFF|SDF)} $master_name]} {
      lappend flops $inst
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
    set cell_area [expr {$cell_area + $area}]
  }
  if {$cell_area <= 0.0} {
    error "no standard cells in $database"
  }
  set share [expr {100.0 * $spare_area / $cell_area}]
  say [format "spare check: spare cell area %.1f um2, standard cell area %.1f um2, share %.2f%% (limit %.1f%%)" \
    $spare_area $cell_area $share $spare_area_share]
  if {$share > $spare_area_share} {
    fault area [format "spare cell area %.2f%% of the standard cell area, over %.1f%%" $share $spare_area_share]
  }

  # group boxes
  set boxes [dict create]
  dict for {group cells} $groups {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst $cells {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [um [$box xMin]])}]
      set y0 [expr {min($y0, [um [$box yMin]])}]
      set x1 [expr {max($x1, [um [$box xMax]])}]
      set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    dict set boxes $group [list $x0 $y0 $x1 $y1]
  }

  # clock domain of every flop
  set domain_of_net [dict create]
  set untraced {}
  set domains [dict create]
  foreach inst $flops {
    set pin [$inst findITerm CLK]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    if {$net eq "NULL"} {
      lappend untraced "[$inst getName] (no clock net)"
      continue
    }
    if {![dict exists $domain_of_net $net]} {
      dict set domain_of_net $net [clock_domain $net]
    }
    set domain [dict get $domain_of_net $net]
    if {$domain eq {}} {
      lappend untraced "[$inst getName] (clock net [$net getName])"
      continue
    }
    dict set domains $inst $domain
  }
  foreach entry [lrange $untraced 0 9] {
    fault regions "flop $entry not traced to a regional gate or a clock port"
  }
  if {[llength $untraced] > 10} {
    fault regions "[expr {[llength $untraced] - 10}] more flops not traced"
  }
  set flop_count [dict create]
  dict for {inst domain} $domains {
    dict incr flop_count $domain
  }
  say "spare check: flops by clock: [join [lmap domain [lsort [dict keys $flop_count]] {
    string cat "$domain [dict get $flop_count $domain]"
  }] {, }]"

  # flop distance
  set placed 0
  set skipped 0
  set far 0
  set worst -1.0
  set worst_flop ""
  set near [dict create]
  foreach inst $flops {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr skipped
      continue
    }
    incr placed
    lassign [centre $inst] x y
    set best 1e9
    set best_group ""
    dict for {group box} $boxes {
      set distance [box_distance $x $y $box]
      if {$distance < $best} {
        set best $distance
        set best_group $group
      }
      if {$distance <= $spare_flop_distance && [dict exists $domains $inst]} {
        dict incr near $group,[dict get $domains $inst]
      }
    }
    if {$best > $spare_flop_distance} {
      incr far
    }
    if {$best > $worst} {
      set worst $best
      set worst_flop [format "%s at (%.2f, %.2f) um, %.2f um from %s" [$inst getName] $x $y $best $best_group]
    }
  }
  say "spare check: [llength $flops] flops, $placed placed, $skipped unplaced and skipped"
  if {!$placed} {
    fault flops "no placed flop, so the flop distance cannot be judged"
  } elseif {![dict size $boxes]} {
    fault flops "no spare group to measure the flops against"
  } else {
    say "spare check: worst flop $worst_flop"
    if {$far} {
      fault flops "$far placed flops farther than $spare_flop_distance um from a group, worst $worst_flop"
    }
  }

  # groups by clock region
  # A group takes the domain of most flops within the flop distance, the
  # first in name order on a tie.
  set regions [dict create]
  dict for {group box} $boxes {
    set best_domain none
    set best_count 0
    foreach key [lsort [dict keys $near $group,*]] {
      set count [dict get $near $key]
      if {$count > $best_count} {
        set best_count $count
        set best_domain [lindex [split $key ,] 1]
      }
    }
    dict incr regions $best_domain
  }
  say "spare check: groups by clock region of the flops within $spare_flop_distance um"
  say [format "  %-10s %6s" region groups]
  foreach region [lsort [dict keys $regions]] {
    say [format "  %-10s %6d" $region [dict get $regions $region]]
  }

  # ECO 2 gates from the spares near its registers
  set registers {}
  foreach name $spare_eco_registers {
    set inst [find_register $block $name]
    if {$inst eq "NULL"} {
      fault eco2 "register $name not found"
    } elseif {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fault eco2 "register $name not placed"
    } else {
      lappend registers [centre $inst]
    }
  }
  set available [dict create]
  if {[llength $registers] == [llength $spare_eco_registers]} {
    dict for {group cells} $groups {
      foreach inst $cells {
        if {[is_tie $inst]} continue
        lassign [centre $inst] x y
        set nearest 1e9
        foreach point $registers {
          lassign $point rx ry
          set nearest [expr {min($nearest, hypot($x - $rx, $y - $ry))}]
        }
        if {$nearest <= $spare_eco_distance} {
          dict incr available [[$inst getMaster] getName]
        }
      }
    }
    set speed {R 0 L 1 SL 2}
    set free $available
    set built [dict create]
    foreach flavour {SL L R} {
      foreach {master count} $spare_eco2_gates {
        if {![regexp {^(.+)_(R|L|SL)$} $master -> function need]} {
          error "no threshold flavour in $master"
        }
        if {$need ne $flavour} continue
        set left $count
        foreach offer {R L SL} {
          if {[dict get $speed $offer] < [dict get $speed $need]} continue
          set spare ${function}_$offer
          if {![dict exists $free $spare]} continue
          set take [expr {min($left, [dict get $free $spare])}]
          dict incr free $spare -$take
          incr left -$take
        }
        dict incr built $master [expr {$count - $left}]
      }
    }
    set needed [dict create]
    foreach {master count} $spare_eco2_gates {
      dict incr needed $master $count
    }
    say "spare check: ECO 2 gates from spares within $spare_eco_distance um of its registers"
    say [format "  %-24s %6s %9s %5s" master needed available built]
    foreach master [lsort -unique [concat [dict keys $needed] [dict keys $available]]] {
      set need [expr {[dict exists $needed $master] ? [dict get $needed $master] : 0}]
      set have [expr {[dict exists $available $master] ? [dict get $available $master] : 0}]
      set made [expr {[dict exists $built $master] ? [dict get $built $master] : 0}]
      say [format "  %-24s %6d %9d %5d" $master $need $have $made]
      if {$made < $need} {
        fault eco2 "[expr {$need - $made}] of $need $master gates without a spare within $spare_eco_distance um"
      }
    }
  }
}

if {[catch check message]} {
  fault check "the check did not run to its end: $message"
}

dict for {item messages} $faults {
  foreach message [lrange $messages 0 19] {
    say "FAILED $item: $message"
  }
  if {[llength $messages] > 20} {
    say "FAILED $item: [expr {[llength $messages] - 20}] more"
  }
}
if {![dict size $faults]} {
  say "spare check: passed"
}
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set channel [open $::env(REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
exit [expr {[dict size $faults] ? 1 : 0}]

# Spare cell groups, placed by the floorplan stage as fixed instances before
# global placement (flow/spare_plan.tcl holds the plan, the implementation
# plan's Spare cells section its derivation).
#
# Each group is two abutting rows of cells at the free place nearest its
# grid point. Free means inside a row segment (cut_rows keeps the macro
# halos out), clear of the taps and end caps that the place stage inserts
# with the same settings, of the soft blockages between stacked macros, of
# the west port strip and of the clock root and branch buffers at the
# core_clk pin. Every input but a flop's clock is on the row's tie cell and
# no output is connected. The cells are FIRM. Once the grid stage has
# connected their supplies, all but the flops are marked do-not-touch
# (spare_protect, before global placement), so that repair and the tie
# fanout split leave them as they are.
#
# A register with a tied clock pin fails check_setup as unclocked, so the
# spare flop's clock goes to the core_clk port here, and the clock tree
# stage moves it to the clock net of the nearest flop (flow/cts.tcl). The
# tree builder connects it to a leaf buffer, which a do-not-touch cell
# would refuse.

source flow/spare_plan.tcl

proc spare_insert {} {
  global spare_pitch spare_reach spare_rows spare_strip_width spare_root_half_width spare_root_height
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
  set dbu [$block getDbUnitsPerMicron]

  # the taps that the place stage will insert, for their sites
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

  # free intervals of each row line
  set site_width 0
  set row_height 0
  set lines {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend segments $y [list [$box xMin] [$box xMax]]
    set orient($y) [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y list} $segments {
    set free {}
    foreach segment [lsort -integer -index 0 $list] {
      lassign $segment x0 x1
      set cuts {}
      if {[dict exists $taken $y]} {
        foreach interval [lsort -integer -index 0 [dict get $taken $y]] {
          lassign $interval t0 t1
          if {$t1 <= $x0 || $t0 >= $x1} continue
          lappend cuts $interval
        }
      }
      set start $x0
      foreach interval $cuts {
        lassign $interval t0 t1
        if {$t0 > $start} {
          lappend free [list $start $t0]
        }
        set start [expr {max($start, $t1)}]
      }
      if {$start < $x1} {
        lappend free [list $start $x1]
      }
    }
    set free_of($y) $free
  }
  tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_EDGE_

  # keep-outs
  set keepouts {}
  lappend keepouts [list $cx0 $cy0 [expr {$cx0 + round($spare_strip_width * $dbu)}] $cy1]
  # the pin stage puts core_clk at the middle of the south edge
  set pin_x [expr {($cx0 + $cx1) / 2}]
  lappend keepouts [list [expr {$pin_x - round($spare_root_half_width * $dbu)}] $cy0 \
    [expr {$pin_x + round($spare_root_half_width * $dbu)}] [expr {$cy0 + round($spare_root_height * $dbu)}]]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # row widths of a group
  foreach {row cells} $spare_rows {
    set width($row) 0
    foreach {master count} $cells {
      set m [$db findMaster $master]
      if {$m eq "NULL"} {
        error "spares: master $master not found"
      }
      set width($row) [expr {$width($row) + $count * [$m getWidth]}]
    }
  }
  set group_width [expr {max($width(a), $width(b))}]

  proc fits {free x w} {
    foreach interval $free {
      lassign $interval f0 f1
      if {$x >= $f0 && $x + $w <= $f1} {
        return 1
      }
    }
    return 0
  }

  # grid, centred on the core
  set pitch [expr {round($spare_pitch * $dbu)}]
  set reach [expr {round($spare_reach * $dbu)}]
  set nx [expr {int(ceil(double($cx1 - $cx0) / $pitch))}]
  set ny [expr {int(ceil(double($cy1 - $cy0) / $pitch))}]
  set ox [expr {$cx0 + (($cx1 - $cx0) - ($nx - 1) * $pitch) / 2}]
  set oy [expr {$cy0 + (($cy1 - $cy0) - ($ny - 1) * $pitch) / 2}]
  set step [expr {4 * $site_width}]
  set group 0
  set skipped {}
  set area 0.0
  set clock_net [[$block findBTerm core_clk] getNet]
  set row_lines [lsort -integer [array names free_of]]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set gx [expr {$ox + $i * $pitch}]
      set gy [expr {$oy + $j * $pitch}]
      set best {}
      set best_distance -1
      foreach ya $row_lines {
        set yb [expr {$ya + $row_height}]
        if {![info exists free_of($yb)]} continue
        set centre_y [expr {$ya + $row_height}]
        if {abs($centre_y - $gy) > $reach} continue
        set first [expr {$cx0 + (($gx - $group_width / 2 - $reach - $cx0) / $step) * $step}]
        for {set x $first} {$x <= $gx + $reach} {incr x $step} {
          set centre_x [expr {$x + $group_width / 2}]
          set distance [expr {hypot($centre_x - $gx, $centre_y - $gy)}]
          if {$distance > $reach || ($best_distance >= 0 && $distance >= $best_distance)} continue
          if {![fits $free_of($ya) $x $width(a)] || ![fits $free_of($yb) $x $width(b)]} continue
          set clear 1
          foreach box $keepouts {
            lassign $box k0 l0 k1 l1
            if {$x < $k1 && $x + $group_width > $k0 && $ya < $l1 && $ya + 2 * $row_height > $l0} {
              set clear 0
              break
            }
          }
          if {!$clear} continue
          set best [list $x $ya $yb]
          set best_distance $distance
        }
      }
      if {![llength $best]} {
        lappend skipped [format "(%.1f, %.1f)" [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
        continue
      }
      lassign $best x ya yb
      set name [format "spare_g%02d" $group]
      foreach {row cells} $spare_rows y [list $ya $yb] {
        set tie_net [odb::dbNet_create $block ${name}_${row}_tie]
        set cursor $x
        set index 0
        foreach {master count} $cells {
          set m [$db findMaster $master]
          for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $m ${name}_${row}[incr index]]
            $inst setOrient $orient($y)
            $inst setLocation $cursor $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
              set mterm [$iterm getMTerm]
              if {[$mterm getSigType] in {POWER GROUND}} continue
              if {[string match TIE* $master] && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
              } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
              } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
              }
            }
            set cursor [expr {$cursor + [$m getWidth]}]
            set area [expr {$area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
          }
        }
      }
      incr group
    }
  }
  puts [format "spares: %d groups on a %.1f um grid of %d x %d points, %.1f um2 of cells" \
    $group $spare_pitch $nx $ny $area]
  puts "spares: [llength $skipped] grid points without a free place within $spare_reach um: [join $skipped { }]"
  return $group
}

# Do-not-touch cells keep the connections that they have: the database
# refuses new ones, which also keeps global_connect off them.
proc spare_protect {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_g* [$inst getName]] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
    $inst setDoNotTouch 1
    incr cells
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_g*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $cells
}

source flow/libraries.tcl

set flow_dir $::env(FLOW_DIR)
read_verilog $::env(NETLIST)
link_design whitecap_cce

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# measured area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# macros by master and name
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set bank_pattern {bank\\?\[(\d+)\\?\]}
set banks [find_macros fakeregfile_128x64 $bank_pattern]
set txn_even [find_macros fakeregfile_128x64 {u_txn_even}]
set txn_odd [find_macros fakeregfile_128x64 {u_txn_odd}]
set log [find_macros fakeram_256x128 {u_log}]
set cmd_fifo [find_macros fakeregfile_64x64 {u_cmd_fifo}]
set evt_fifo [find_macros fakeregfile_64x64 {u_evt_fifo}]
set expected [expr {[llength $banks] + 5}]
if {[llength $txn_even] != 1 || [llength $txn_odd] != 1 || [llength $log] != 1 ||
    [llength $cmd_fifo] != 1 || [llength $evt_fifo] != 1 || [llength $macros] != $expected} {
  error "floorplan: macros do not match the memory plan ([llength $macros] found, $expected named)"
}
set num_banks [llength $banks]
if {$num_banks < 6 || $num_banks > 9} {
  error "floorplan: $num_banks directory banks, 6 to 9 are planned"
}
if {[info exists ::env(NUM_BANKS)] && $::env(NUM_BANKS) != $num_banks} {
  error "floorplan: $num_banks directory banks in the netlist, NUM_BANKS is $::env(NUM_BANKS)"
}
set banks [lsort -command {apply {{a b} {
  regexp $::bank_pattern [$a getName] -> i
  regexp $::bank_pattern [$b getName] -> j
  expr {$i - $j}
}}} $banks]

# Each column's check pipelines sit in the channel west of it. Their area is
# taken as the directory banks' share of the flops, and the channel is sized
# for it at 55% density.
set flops 0
set bank_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    incr flops
    if {[regexp $bank_pattern [$inst getName]]} {
      incr bank_flops
    }
  }
}
set bank_logic [expr {$flops > 0 ? $cell_area * $bank_flops / $flops : 0.0}]
puts [format "floorplan: %d flops, %d in the directory banks (%.0f um2 of logic)" $flops $bank_flops $bank_logic]

set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set log_width [um [[[lindex $log 0] getMaster] getWidth]]
set log_height [um [[[lindex $log 0] getMaster] getHeight]]
set fifo_width [um [[[lindex $cmd_fifo 0] getMaster] getWidth]]
set fifo_height [um [[[lindex $cmd_fifo 0] getMaster] getHeight]]

# x snaps down to the site grid, so that a macro meant to be flush with the
# east edge ends less than a site short of it; y snaps down to the M4 pitch,
# which keeps the macro's left-edge M4 pins on track.
proc place_at {inst x y orient} {
  global core_x0
  set x [expr {$core_x0 + floor(($x - $core_x0) / 0.054 + 1e-6) * 0.054}]
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Builds the outline, the macro plan, the keep-outs and a trial set of taps,
# and returns the taps' area. The taps are removed again, since place.tcl
# inserts them with the same settings.
proc build {core_width core_height} {
  global platform_dir banks txn_even txn_odd log cmd_fifo evt_fifo num_banks
  global bank_width bank_height log_width log_height fifo_width fifo_height bank_logic
  global core_x0 core_y0 core_x1 core_y1 die_x1 die_y1
  set margin 2.16
  set core_x0 $margin
  set core_y0 $margin
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  set die_x1 [expr {$core_x1 + $margin}]
  set die_y1 [expr {$core_y1 + $margin}]
  foreach inst [concat $banks $txn_even $txn_odd $log $cmd_fifo $evt_fifo] {
    $inst setPlacementStatus NONE
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
  source $platform_dir/openRoad/make_tracks.tcl

  # directory banks
  # Columns stand between the crossbar and region 4, flush with the north and
  # south core edges, every bank R0 so that its pins face its check pipeline
  # on the west. A column of five does not fit the height, so nine banks take
  # three columns of three.
  set columns [expr {$num_banks > 8 ? 3 : 2}]
  set per_column [expr {int(ceil(double($num_banks) / $columns))}]
  set column_channel [expr {max(14.0, $bank_logic / $columns / (0.55 * $core_height))}]
  set bank_x1 [expr {$core_x1 - $log_width - max(16.0, 0.125 * $core_width)}]
  set bank_x0 [expr {$bank_x1 - $columns * $bank_width - ($columns - 1) * $column_channel}]
  set bank_pitch [expr {($core_height - $bank_height) / ($per_column - 1)}]
  if {$bank_pitch - $bank_height < 8.0} {
    error "floorplan: a column of $per_column banks does not fit a core $core_height um tall"
  }
  set index 0
  foreach inst $banks {
    set column [expr {$index / $per_column}]
    set row [expr {$index % $per_column}]
    set x [expr {$bank_x0 + $column * ($bank_width + $column_channel)}]
    set y [expr {$row == $per_column - 1 ? $core_y1 - $bank_height : $core_y0 + $row * $bank_pitch}]
    place_at $inst $x $y R0
    incr index
  }

  # transaction table
  # Side by side across the boundary between the generator (north) and the
  # decoder (south), even facing west and odd facing east.
  set txn_gap 8.64
  set txn_center_x [expr {$core_x0 + ($bank_x0 - $core_x0) / 2.0}]
  set txn_y [expr {$core_y0 + ($core_height - $bank_height) / 2.0}]
  place_at [lindex $txn_even 0] [expr {$txn_center_x - $txn_gap / 2.0 - $bank_width}] $txn_y R0
  place_at [lindex $txn_odd 0] [expr {$txn_center_x + $txn_gap / 2.0}] $txn_y MY

  # log and emulator FIFOs
  # All flush with the east edge, pins facing region 4 on the west; the log
  # takes the south corner, the FIFOs share the height above it evenly.
  place_at [lindex $log 0] [expr {$core_x1 - $log_width}] $core_y0 R0
  set fifo_gap [expr {($core_height - $log_height - 2 * $fifo_height) / 3.0}]
  if {$fifo_gap < 8.0} {
    error "floorplan: no room for the emulator FIFOs above the log"
  }
  set evt_y [expr {$core_y0 + $log_height + $fifo_gap}]
  set cmd_y [expr {$evt_y + $fifo_height + $fifo_gap}]
  place_at [lindex $evt_fifo 0] [expr {$core_x1 - $fifo_width}] $evt_y R0
  place_at [lindex $cmd_fifo 0] [expr {$core_x1 - $fifo_width}] $cmd_y R0

  # keep-outs
  # Rows are cut 2.16 um beside each macro (room for the pin buffers) and
  # 1.08 um above and below it.
  cut_rows -halo_width_x 2.16 -halo_width_y 1.08 -row_min_width 2.16

  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
  set tap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_EDGE_
  return $tap_area
}

# outline
# The core is sized once without taps and again with the taps that the first
# plan takes. Width snaps to two sites and height to two rows, so that the
# rails and the M1 and M2 tracks keep their phase at every core edge.
proc outline {tap_area} {
  global cell_area macro_area
  set core_area [expr {($cell_area + $macro_area + $tap_area) / 0.52}]
  set width [expr {sqrt($core_area / 1.5)}]
  set height [expr {1.5 * $width}]
  list [expr {round($width / 0.108) * 0.108}] [expr {round($height / 0.54) * 0.54}]
}
# The outline was fixed at the RTL freeze from 52% starting utilization of
# the frozen RTL, so a later RTL change fills the same core. CORE_SIZE=auto
# sizes it again from the netlist.
set frozen_core {152.928 229.500}
set core_size [expr {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne "" ? $::env(CORE_SIZE) : $frozen_core}]
if {$core_size ne "auto"} {
  lassign $core_size core_width core_height
  puts "floorplan: outline fixed at core $core_width x $core_height um"
  set tap_area [build $core_width $core_height]
} else {
  lassign [outline 0.0] core_width core_height
  set tap_area [build $core_width $core_height]
  lassign [outline $tap_area] core_width core_height
  set tap_area [build $core_width $core_height]
}
set start_util [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2 (%d), taps %.1f um2" \
  $cell_area $macro_area [llength $macros] $tap_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
  $core_width $core_height $die_x1 $die_y1 [expr {$core_height / $core_width}] $start_util]
foreach inst $macros {
  lassign [$inst getLocation] x y
  puts [format "floorplan: %-36s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [um $x] [um $y] [$inst getOrient]]
}

# the check reads the synthesized areas from here after placement
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area
odb::dbDoubleProperty_create $block floorplan_utilization $start_util

# The placer fills the gaps between stacked macros with logic and the global
# router then overflows at their mouths, so they get soft blockages.
proc macro_box {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
foreach a $macros {
  lassign [macro_box $a] ax0 ay0 ax1 ay1
  foreach b $macros {
    lassign [macro_box $b] bx0 by0 bx1 by1
    if {$by0 >= $ay1 && $by0 - $ay1 < 20.0 && $bx0 < $ax1 && $ax0 < $bx1} {
      create_blockage -soft -region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
    if {$bx0 >= $ax1 && $bx0 - $ax1 < 12.0 && $by0 < $ay1 && $ay0 < $by1} {
      create_blockage -soft -region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
  }
}

# signal layers for every later stage
set_routing_layers -signal M2-M7 -clock M2-M7

# spare cells for metal-only fixes, fixed before global placement
source flow/spares.tcl
spare_insert

write_db $flow_dir/2_floorplan.odb

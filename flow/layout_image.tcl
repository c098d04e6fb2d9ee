# picture of a database for the run records
# IMAGE_WIRES=1: every signal and clock wire on M2 to M7 (the routed picture).
# IMAGE_ECO=1: the cells and nets that ECO 2 added (eco2_*), highlighted in
# the area around them, over the cells and wires of release 1.2.
# Otherwise the floorplan picture: macros, the flops in grey, and the clock
# nets that carry the trunk rule (clock_trunk) highlighted with all their
# wires, so that the macros' places and the core_clk trunk can be read.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
set eco [expr {[info exists ::env(IMAGE_ECO)] && $::env(IMAGE_ECO)}]
if {$eco} {
  set wires 1
  set x_min 1e9
  set y_min 1e9
  set x_max 0
  set y_max 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match eco2_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    select -type Inst -name [$inst getName] -highlight 0
    incr count
  }
  if {$count == 0} {
    error "layout image: no eco2_* cell in $::env(IMAGE_DB)"
  }
  foreach net [$block getNets] {
    if {[string match eco2_* [$net getName]]} {
      select -type Net -name [$net getName] -highlight 1
    }
  }
  set margin [ord::microns_to_dbu 5.0]
  set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
    {ord::dbu_to_microns $value}]
  puts "layout image: $count ECO cells highlighted"
}
gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible $wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {$wires} {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
} else {
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/*/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/Sequential" visible true
  set trunk 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      select -type Net -name [$net getName] -highlight 1
      incr trunk
    }
  }
  # a floorplan picture without the trunk would not show what it is for
  if {$trunk == 0} {
    error "layout image: no net carries the clock_trunk rule in $::env(IMAGE_DB)"
  }
  puts "layout image: $trunk trunk nets highlighted"
}
save_image -resolution [expr {$eco ? 0.05 : 0.2}] -area $area $::env(IMAGE_FILE)

# picture of a database for the run records
# IMAGE_WIRES=1: every signal and clock wire on M2 to M7 (the routed picture).
# Otherwise the floorplan picture: macros, the flops in grey, the spare cell
# groups, and the clock nets that carry the trunk rule (clock_trunk)
# highlighted with all their wires, so that the macros' places, the spares
# and the core_clk trunk can be read.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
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
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      select -type Inst -name [$inst getName] -highlight 2
      incr spares
    }
  }
  if {$spares == 0} {
    error "layout image: no spare cell in $::env(IMAGE_DB)"
  }
  puts "layout image: $spares spare cells highlighted"
}
save_image -resolution 0.2 -area $area $::env(IMAGE_FILE)

source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/2_pins.odb
set ::flow_straps_free 1
read_constraints constraints/whitecap_cce_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# taps
# Every row segment starts and ends on a tap, so the short rows beside the
# macros are covered, and the taps inside a row stand 25 um apart against
# the kit's 30 um reach.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
global_connect

# spare cells, placed by the floorplan stage
source flow/spares.tcl
puts "place: [spare_protect] spare cells marked do-not-touch"

# synthesis buffers
# The fanout buffers of synthesis are removed before placement, the spare
# buffers aside. They are the
# only buffers here with supply nets on their pins, which the timing-driven
# global placement walks whenever it looks at or removes one of them, and its
# first timing point took 19 minutes with them against one without. The
# buffers between a tie cell and an output port stay, since the scan stitch
# takes the buffer at each scan output. remove_buffers strips every buffer
# when its list is empty or names nothing, so the count is checked.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && [llength [$net getBTerms]]} {
      set on_port 1
    }
  }
  if {!$on_port} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers]} {
  set count [llength [$block getInsts]]
  remove_buffers {*}$synthesis_buffers
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed != [llength $synthesis_buffers]} {
    fail "remove_buffers removed $removed instances for [llength $synthesis_buffers] synthesis buffers"
  }
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# global placement
# Each timing point rebuffers every driver on one thread. Without
# timing-driven placement, or with its first point alone, setup after repair
# came out worse.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# repair
estimate_parasitics -placement
repair_design
# Synthesis uses tie cells of every threshold flavour, so each is split.
foreach vt {R L SL} {
  repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$vt/L] 0]
  repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$vt/H] 0]
}

# west port strip
# Each link port's buffer, any inverter and its port flop are pulled to the
# west edge at the pin's height before legalisation, so that the flit path
# inside the block is a buffer, a few um of wire and the flop.
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set next {}
    foreach iterm [$net getITerms] {
      if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [[lindex $next 0] getInst]
    set master [[$inst getMaster] getName]
    lappend chain $inst
    if {[regexp {^(DFF|SDF)} $master] || ![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && (($input && [$iterm isOutputSignal]) || (!$input && [$iterm isInputSignal]))} {
        set net [$iterm getNet]
      }
    }
  }
  if {[llength $chain] > 0 && ![regexp {^(DFF|SDF)} [[[lindex $chain end] getMaster] getName]]} {
    set chain [lrange $chain 0 0]
  }
  return $chain
}
set core_x0 [[$block getCoreArea] xMin]
set strip_cells 0
set strip_flops 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx_|tx_)} [$bterm getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x $core_x0
  foreach inst [port_chain $bterm] {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr strip_cells
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      incr strip_flops
    }
  }
}
puts "place: $strip_cells cells with $strip_flops port flops pulled to the west strip"

# detailed placement
detailed_placement

# checkpoint
# The new buffers and tie cells get their supplies here, so that the supply
# check can judge the checkpoint.
global_connect
write_db $flow_dir/3_legal.odb

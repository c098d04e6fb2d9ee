source flow/checks.tcl
source flow/handoff_timing.tcl

set liberty $::env(LIBERTY)
set flat $::env(REFERENCE)
set model_sdc $::env(SDC)
set work_dir [file dirname $liberty]/timing
file mkdir $work_dir
set found $work_dir/[file tail [file rootname $liberty]].readback.slacks
set tolerance [expr {[info exists ::env(LIB_TOLERANCE_PS)] ? $::env(LIB_TOLERANCE_PS) : 10.0}]

# the model alone, in a top of the same ports
read_liberty $liberty
set cell [lindex [get_lib_cells */whitecap_cce] 0]
if {$cell eq ""} {
  fail "$liberty: no whitecap_cce cell"
}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  dict set directions [get_full_name $pin] [get_property $pin direction]
}
set names [dict keys $directions]
set ports {}
set declarations {}
set bits 0
foreach name $names {
  if {[regexp {\[} $name]} {
    incr bits
    continue
  }
  set direction [dict get $directions $name]
  set members [lmap bit [lsearch -all -inline -glob $names "$name\\\[*"] {regsub {.*\[(\d+)\]} $bit {\1}}]
  if {[llength $members]} {
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$members]:[tcl::mathfunc::min {*}$members]\] $name;"
  } else {
    incr bits
    lappend declarations "  $direction $name;"
  }
  lappend ports $name
}
set wrapper $work_dir/[file tail [file rootname $liberty]].top.v
set out [open $wrapper w]
puts $out "module whitecap_cce_top ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  whitecap_cce model ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design whitecap_cce_top
read_constraints $model_sdc

# Input setup and hold and the late clock-to-output must come back within
# the tolerance of the flat block's. The model keeps only the late
# clock-to-output, so hold at the outputs is printed and not judged. The
# resets are bounded by a maximum delay without clock latency, which the
# model can't honour because its recovery arcs already hold the latency, so
# they are printed and not judged either.
write_slacks $found
set resets {core_rst_n emu_rst_n hrst_n}
lassign [compare_slacks $flat $found $tolerance {input/max input/min output/max} $resets] worst faults
puts "check lib: $liberty, $bits pins, tolerance $tolerance ps"
dict for {kind difference} $worst {
  if {$kind in {worst/max worst/min}} continue
  puts "check lib: largest $kind difference [lindex $difference 0] ps at [lindex $difference 1]"
}
if {[llength $faults]} {
  fail "$liberty: [llength $faults] slacks differ by more than $tolerance ps from the flat block's: [join [lrange $faults 0 9] {; }]"
}
puts "check lib: passed"

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macros {fakeregfile_128x64 fakeram_256x128 fakeregfile_64x64}

set_thread_count $::env(NUM_CORES)

# physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

source $platform_dir/liberty_suppressions.tcl

# timing views of one corner
# Views are written and judged with one corner loaded, because several in one
# session mix their clock latencies. The macros have a typical view only.
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach macro $macros {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

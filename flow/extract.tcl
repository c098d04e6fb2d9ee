source flow/libraries.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/6_final.odb
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$flow_dir/6_final.spef"}]

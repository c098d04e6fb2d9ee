source flow/libraries.tcl
source flow/checks.tcl

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/$::env(FINAL_SOURCE)
set block [ord::get_db_block]

# one name space
puts "final: [rename_nets_apart] nets renamed apart from their drivers"

global_connect
check_placement -verbose
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

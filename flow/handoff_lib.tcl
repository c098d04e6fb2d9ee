source flow/corner_libraries.tcl
source flow/handoff_timing.tcl

set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set name whitecap_cce_${mode}_$corner

read_db $::env(FLOW_DIR)/6_final.odb
read_spef $::env(SPEF)
read_sdc $handoff_dir/timing/$name.model.sdc

write_timing_model -library_name $name -cell_name whitecap_cce $handoff_dir/$name.lib

# flat slacks under the same constraints, for the read-back
write_slacks $handoff_dir/timing/$name.flat.slacks
puts "handoff lib: $name.lib written"

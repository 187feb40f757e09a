source $::env(FLOW_SOURCE)/setup.tcl

# This session only extracts and is never saved, because extraction drops the
# router's patches from the wires that the next stage keeps.
read_db $flow_dir/$::env(EXTRACT_FROM).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$::env(EXTRACT_FROM).spef

source $::env(FLOW_SOURCE)/setup.tcl

set ::clock_tree_built 1
open_stage vt

# FILL
# Filler cells only: decap placed after routing can break spacing to wires.
# Each gap takes the filler of its neighbours' threshold flavour.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement -verbose

# VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_power.v

# TIMING ON EXTRACTED PARASITICS
# One SPEF serves both corners, since the kit has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
report_stage_timing
report_stage_design

# Release 1.1: fill and views of the ECO's routed database after its
# threshold swaps (vt.odb: flow/eco_route.tcl writes routed.odb, and
# flow/vt.tcl and flow/vt_apply.tcl with VT_FROM=routed swap on it as on the
# release's eco database), and the timing of the new cells.

source $::env(FLOW_SOURCE)/setup.tcl
set ::clock_tree_built 1
open_stage vt
set block [ord::get_db_block]

# FILL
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
report_stage_timing
report_stage_design
report_slack $reports/after.txt

# The worst paths through the cells that the ECO added, setup and hold. The
# added cells are those that changed.txt of the ECO stage lists.
set added {}
set channel [open $flow_dir/reports/eco/changed.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^added (\S+) } $line -> name]} {
    if {[$block findInst $name] eq "NULL"} {
      error "halt final: added cell $name is not in the database"
    }
    dict set added $name 1
  }
}
close $channel
# The timing pins are found through the timing graph's cells, since names
# with brackets would need escaping in a pin pattern.
set pins {}
foreach cell [get_cells *] {
  if {[dict exists $added [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  error "halt final: no added cells in changed.txt"
}
set file $reports/new_cells_paths.txt
report_checks -through $pins -path_delay max -group_path_count 5 -digits 1 > $file
report_checks -through $pins -path_delay min -group_path_count 5 -digits 1 >> $file

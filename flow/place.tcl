source $::env(FLOW_SOURCE)/setup.tcl
source $flow_source/scan.tcl

open_stage pdn
set_dont_use $dont_use_cells

# SCAN FLOPS
puts "scan flops: [swap_scan_flops]"

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.60

# SCAN CHAINS
# Chains 0 to 14 take the core_clk flops and chain 15 the cfg_clk flops.
puts "scan chains: [stitch_scan_chains 15 $reports/scan_chains.txt]"

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# TIE CELLS
# Synthesis leaves one tie cell for each constant. Its net then spans the
# die, and the slew on it broke the 320 ps limit by 950 ps after routing (r03).
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
# A failed legalization leaves its database behind for a look at the cells.
if {[catch {detailed_placement} message]} {
  write_db $flow_dir/place_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose

save_stage

# REPORTS
estimate_parasitics -placement
report_stage_timing
report_stage_design
check_setup -verbose > $reports/check_setup.txt

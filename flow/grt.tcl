source $::env(FLOW_SOURCE)/setup.tcl

set ::clock_tree_built 1
open_stage cts
set_dont_use $dont_use_cells

# LAYERS
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

save_stage

# REPORTS
estimate_parasitics -global_routing
report_stage_timing
report_stage_design

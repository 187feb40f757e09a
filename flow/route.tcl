source $::env(FLOW_SOURCE)/setup.tcl

set ::clock_tree_built 1
open_stage grt

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
# The router takes its layers, M2 to M7, from set_routing_layers above.
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

save_stage

source $::env(FLOW_SOURCE)/setup.tcl

set ::clock_tree_built 1
open_stage grt

# DETAILED ROUTE
# Signal wires stay on M2 to M7, below the supply mesh.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

save_stage

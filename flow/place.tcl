source $::env(FLOW_SOURCE)/setup.tcl
source $flow_source/scan.tcl
source $flow_source/forwarding.tcl

open_stage pdn
set_dont_use $dont_use_cells

# SCAN FLOPS
puts "scan flops: [swap_scan_flops]"

# CHANNEL BLOCKAGES
# The channels between the band's macros take the fill, credit and risk
# registers and the hold buffers at the macro pins. Global placement also
# pushed lane logic up them, away from the rest of its lane: in r04 the file
# slices of lanes 4 and 10, which made the 82 um forwarding net of lane 10.
# A soft blockage caps the channels at 30% for global placement only.
# Fencing each lane instead cost 240 to 330 ps of setup at placement (r05).
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set band {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] == [$core yMax]} {
    lappend band [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set blockages {}
set band [lsort -integer -index 0 $band]
foreach left [lrange $band 0 end-1] right [lrange $band 1 end] {
  set x0 [expr {[lindex $left 1] + $halo}]
  set x1 [expr {[lindex $right 0] - $halo}]
  if {$x1 - $x0 > $halo} {
    set y0 [expr {min([lindex $left 2], [lindex $right 2])}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 [$core yMax]]
    $blockage setSoft
    $blockage setMaxDensity 30
    lappend blockages $blockage
  }
}
puts "channel blockages: [llength $blockages]"

# GLOBAL PLACEMENT
# The blockages are taken off afterwards, or the tree builder would keep its
# buffers out of the channels too.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.60
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# FORWARDING PATHS
# The slice flops sit toward the bank channels and the adder toward the lane,
# and global placement kept the read multiplexer at the slice: one net of
# 45 um from it to lane 0's adder (limit 50). Its cells are moved halfway
# between their drivers and loads, which split that net over the stages.
puts "forwarding cells: [spread_forwarding_cells 4]"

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
check_placement -verbose

save_stage

# REPORTS
estimate_parasitics -placement
report_stage_timing
report_stage_design
check_setup -verbose > $reports/check_setup.txt

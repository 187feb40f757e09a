source $::env(FLOW_SOURCE)/setup.tcl
source $flow_source/clock_balance.tcl
source $flow_source/clock_trim.tcl
source $flow_source/eco_nets.tcl

set ::clock_tree_built 1
open_stage route
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# LAYERS
# As in the route stage: signals and clocks on M2 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# EXTRACTED PARASITICS
# The routed block's parasitics come from the extraction session before this
# one. Nets that the repair changes are estimated again as it goes.
read_spef -corner slow $reports/route.spef
read_spef -corner fast $reports/route.spef

report_slack $reports/before.txt

# Each cell's master and place, and each net's pins, before the repair.
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# CLOCK TRIM
# The tree was balanced on placement estimates, and the routed block read
# 10 ps wider than that estimate in r04. Early branches are lifted once more
# on the extracted parasitics, ahead of the repairs and the new routing.
global_route -start_incremental
puts "clock trim buffers: [lift_early_branches core_clk 20 BUFx2_ASAP7_75t_L 18]"

# REPAIR
# Slew is repaired with a margin of 20%: in the abfa120 run, 27 pins on long
# nets came out between 0.32 and 0.39 ns once routed again.
# Setup is repaired by sizing, threshold swaps and pin swaps only. Rebuffering
# builds its trees from the global routes, which on a routed database miss
# pins (RSZ-0074, r03). The margins cover the nets that are routed again
# below, whose estimate the repair used. Hold is kept 14 ps clear, so that
# 6 ps stay for the level above, whose port slews and clock driver read hold
# a few ps worse than the block alone.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 14

# LEGALIZATION OF NEW AND RESIZED CELLS
# Cells that kept their master are locked, so that only new and resized cells
# move, and are released again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND NETS
# A net is routed again when its pins changed, or when one of its cells was
# added, resized or moved. Every other wire stays as the router left it.
# A threshold swap keeps the footprint and pins, so its nets keep their wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]
}
set changed_cells {}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists before($name)] || $before($name) ne $now} {
    lappend changed_cells $inst
    if {![info exists before($name)] || [footprint [lindex $before($name) 0]] ne [footprint [lindex $now 0]]
        || [lrange $before($name) 1 end] ne [lrange $now 1 end]} {
      lappend moved_cells $inst
    }
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach inst $moved_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# A kept pin beside a new or moved cell can lose every access point, and the
# router then stops (DRT-1231, r07: the scan enable pin of a slice flop beside
# a hold buffer). The signal nets of the cells that abut a moved cell in its
# row are routed again with it. Clock nets keep their wires.
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set neighbour_nets 0
foreach inst $moved_cells {
  set box [$inst getBBox]
  foreach item [dict get $rows [$box yMin]] {
    lassign $item x0 x1 other
    if {$other eq $inst || $x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} {
      continue
    }
    foreach term [$other getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $changed_nets [$net getName]]} {
        dict set changed_nets [$net getName] $net
        incr neighbour_nets
      }
    }
  }
}

proc unwire {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# WHOLE-BLOCK ROUTE
# With ECO_ROUTE=whole every signal wire is removed and the router draws the
# block again from the updated guides, as in release 1.0. Routing only the
# changed nets stopped on DRT-1231 at kept pins in every r08 round, each an
# hour or more in, so the release build routes the whole block.
set whole [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "whole"}]
set repair_nets [dict size $changed_nets]
if {$whole} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# Nets of pins on which an earlier round's router stopped (flow/eco_rounds.sh).
foreach net [stop_pin_nets] {
  puts "eco: net [$net getName] is routed again after a router stop on its pin"
  dict set changed_nets [$net getName] $net
}
# Nets whose guides cross a moved cell are routed again too (eco_nets.tcl).
set crossing [nets_crossing $moved_cells $changed_nets]
foreach net $crossing {
  dict set changed_nets [$net getName] $net
}
set rerouted [unwire [dict values $changed_nets]]
set file [open $reports/changed.txt w]
foreach inst $changed_cells {
  puts $file "cell [$inst getName]"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $file "net $name"
}
close $file
puts "eco: [llength $changed_cells] cells changed, $rerouted nets to route again, $neighbour_nets of them beside moved cells, [llength $crossing] crossing moved cells"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
# In a session of its own (flow/eco_route.tcl), from the database written
# here, with guides on the changed nets only (flow/eco_rounds.sh).
if {$whole} {
  puts "eco: every signal wire removed, the whole block is routed again from its guides"
} else {
  puts "eco: [keep_other_wires $changed_nets] nets keep their route guides"
}

set file [open $reports/eco.txt w]
puts $file "cells new, resized or moved: [llength $changed_cells], of them with new pin shapes or places: [llength $moved_cells]"
puts $file "signal nets to route again: $rerouted, of them beside moved cells: $neighbour_nets, crossing moved cells: [llength $crossing]"
puts $file "nets that the repair changed, with their row neighbours: $repair_nets"
puts $file "whole block routed again: [expr {$whole ? "yes" : "no"}]"
close $file

global_connect
write_db $flow_dir/eco_guided.odb

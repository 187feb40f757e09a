source $::env(FLOW_SOURCE)/setup.tcl
source $flow_source/clock_balance.tcl

# The routed database to start from: the eco stage's, or the halt ECO's
# routed.odb (VT_FROM=routed, with FLOW_DIR=build/flow/halt).
set ::clock_tree_built 1
set vt_from [expr {[info exists ::env(VT_FROM)] ? $::env(VT_FROM) : "eco"}]
open_stage $vt_from
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# This session only chooses the swaps and is not saved: extraction drops the
# router's patches, and the repair below removes the wires of the nets that
# it touches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$vt_from.spef
read_spef -corner slow $reports/$vt_from.spef
read_spef -corner fast $reports/$vt_from.spef

report_slack $reports/before.txt

foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# THRESHOLD SWAPS
# A faster flavour has the same footprint and pins, so the routed block needs
# no new routing. The margin covers the estimates that the repair makes for
# the nets that it touches. Without the router's incremental mode, swapMaster
# crashed in the router's callback (first vt run).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence vt_swap

# HOLD BY THRESHOLD
# A scan path from one flop's output straight into the next flop's scan input
# has no cell to delay. Where such a path is within 3 ps of missing hold, the
# launching flop takes its RVT twin, if the flop's own setup slack stays above
# 30 ps. In r06 the eco's routing left one such path 0.27 ps short at FF.
# The paths are read out first, since any further timing query frees them.
set close {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -corner fast] {
  if {[get_property $path slack] < 3.0} {
    lappend close [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set slow_flops {}
foreach pair $close {
  lassign $pair start end
  set launch [get_cells -of_objects [get_pins $start]]
  set flop [sta::sta_to_db_inst $launch]
  if {[clock_driver_of [sta::sta_to_db_pin [get_pins $end]]] ne $flop
      || ![string match *_ASAP7_75t_L [[$flop getMaster] getName]]} {
    continue
  }
  if {[get_property [get_pins -of_objects $launch -filter "direction == output"] slack_max] > 30.0} {
    lappend slow_flops $flop
  }
}
set hold_swaps 0
foreach flop [lsort -unique $slow_flops] {
  $flop swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} [[$flop getMaster] getName]]]
  incr hold_swaps
}
puts "vt: $hold_swaps launching flops to RVT for hold"

# HOLD MARGIN BY THRESHOLD
# The eco stage buffers hold to 14 ps on the routed estimate, and its routing
# takes up to about 9 ps from a few paths (r09: u_cfg_core.register_row[91]
# into the credit macro's write data, 4.8 ps at FF). Hold of 6 ps stays for
# the level above. Every path under 8 ps at any corner gets one cell of its
# data path one flavour slower (SLVT to LVT, LVT to RVT) in each round: the
# cell whose output has the most setup slack at SS, if that is above 40 ps.
# Same footprint and pins, so no wire changes.
set hold_target 8.0
set hold_setup_floor 40.0
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set hold_file [open $reports/hold_swaps.txt w]
puts $hold_file "round cell from to hold_slack_ps setup_slack_ps endpoint"
set margin_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  # The paths are read out before any other timing query, which frees them.
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= $hold_target} {
      break
    }
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend short [list $slack [get_full_name [get_property $path endpoint]] $pins]
  }
  set chosen {}
  foreach entry $short {
    lassign $entry slack endpoint pins
    set best ""
    set best_setup $hold_setup_floor
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(SL|L)$} $master]
          || [[ord::get_db] findMaster [string map $slower $master]] eq "NULL"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup > $best_setup} {
        set best $inst
        set best_setup $setup
      }
    }
    if {$best ne "" && [lsearch -exact $chosen $best] < 0} {
      lappend chosen $best
      set from [[$best getMaster] getName]
      set to [string map $slower $from]
      puts $hold_file [format "%d %s %s %s %.2f %.2f %s" $round [$best getName] $from $to \
        $slack $best_setup $endpoint]
    }
  }
  if {$chosen eq {}} {
    break
  }
  foreach inst $chosen {
    set to [string map $slower [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr margin_swaps
  }
}
close $hold_file
puts "vt: $margin_swaps cells one flavour slower for hold margin, [expr {$round - 1}] rounds"
global_route -end_incremental
report_slack $reports/after.txt

set swaps 0
set file [open $reports/swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$before([$inst getName]) ne $master} {
    puts $file "[$inst getName] $before([$inst getName]) $master"
    incr swaps
  }
}
close $file
puts "vt: $swaps cells to swap"

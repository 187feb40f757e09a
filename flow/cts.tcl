source $::env(FLOW_SOURCE)/setup.tcl
source $flow_source/scan.tcl
source $flow_source/clock_balance.tcl

open_stage place
set_dont_use $dont_use_cells

# MIRRORING
# Run here rather than at the end of placement: in the placement session it
# flipped a different cell from one run to the next (one of 26,301), while
# from a database read from disk it repeats.
optimize_mirroring

# SRAM CLOCK PINS
# The tree builder would put the SRAMs that hang on the clock root on a macro
# tree of their own, clocked well before the registers that they talk to. Their
# clock pins are taken off before the tree is built and joined to the register
# tree after it. The bank SRAMs stay on their bank clock gate, below which the
# tree builder gives them a tree of their own.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

set sram_clocks {}
foreach master $macro_masters {
  foreach inst [macros_of $master] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set driver [clock_driver $net]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      continue
    }
    lappend sram_clocks $pin $net
    $pin disconnect
  }
}

# CLOCK TREE
# Dummy loads are left out: the tree builder picks CKINVDCx5p33, which has no
# LEF view in the kit. The 130 clock gates form the macro tree, which by
# default clusters them in fours up to 168 um across. Clusters of up to eight
# gates within 40 um took 80 ps off the insertion delay (r05). The spread left
# between gated and ungated branches is balanced after the tree.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -macro_clustering_size 8 -macro_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

proc tree_leaves {clock} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[string match SDFH* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
        if {[clock_source $output] eq $clock} {
          lappend leaves $inst
        }
        break
      }
    }
  }
  return $leaves
}

# Each SRAM taken off gets a buffer of its own at its clock pin, fed from the
# net that feeds the nearest leaf buffer of its clock. Joined to a leaf net
# itself, two risk macros made that leaf 20 ps late and were 40 to 60 ps later
# still (r05). The buffer goes 4 um west of the pin, in the rows beside the
# macro's pin edge.
set leaves {}
set sram_buffers 0
foreach {pin net} $sram_clocks {
  set clock [clock_source $net]
  if {![dict exists $leaves $clock]} {
    dict set leaves $clock [tree_leaves $clock]
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf [dict get $leaves $clock] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set name clkbuf_sram_[incr sram_buffers]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set sram_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation [expr {$x - 4000}] $y
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName] clocked by $name beside [$nearest getName]"
}

# TIMING WITH THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# BRANCH BALANCE
# The tree builder leaves gated branches, macro pins and the leaves far from
# the root up to 60 ps apart (r04: 78 ps of skew over the flops). Leaf
# branches are moved into a 20 ps window of late arrivals at SS. In r05 that
# left 33 ps over the flops and 39 ps with the macros after the tree, and the
# routed block added 10 ps to the tree's figure in r04.
puts "clock delay buffers: [balance_branches core_clk 20 BUFx2_ASAP7_75t_L 6]"
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $reports/clock_latency.txt
report_clock_skew >> $reports/clock_latency.txt

# REPAIR
# Setup is repaired at SS. Hold is repaired at SS and FF with 10 ps to spare,
# because hold inside a block reads a few ps worse in flat timing.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

save_stage

# REPORTS
estimate_parasitics -placement
report_stage_timing
report_stage_design

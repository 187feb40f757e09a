source $::env(FLOW_SOURCE)/setup.tcl
source $flow_source/scan.tcl

open_stage place
set_dont_use $dont_use_cells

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
# LEF view in the kit.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each SRAM taken off joins the leaf net of the nearest tree buffer of its own
# clock.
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

set leaves {}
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
  $pin connect [[$nearest findITerm Y] getNet]
  puts "[[$pin getInst] getName] clocked from [$nearest getName]"
}

# TIMING WITH THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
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

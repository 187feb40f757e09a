# FORWARDING PATHS
# Read port 1 of each lane's file slice feeds that lane's adder through the
# slice's read multiplexer. The slice flops are also pulled toward the bank
# channels by the fill and write-back paths, so global placement can leave the
# multiplexer at the slice and one long net to the adder.

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc signal_outputs {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# The combinational cells from the slice's entry flops to the lane's own
# cells, in the order in which the trace reaches them.
proc forwarding_cells {} {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp {^lane\[(\d+)\]\.u_lane\.slice\.g_entry\[\d+\]\.vector\[\d+\]} [plain_name $inst] -> lane]
        && [[$inst getMaster] isSequential]} {
      foreach net [signal_outputs $inst] {
        lappend queue [list $net $lane]
      }
    }
  }
  if {[llength $queue] == 0} {
    error "no file slice entry flops found"
  }

  set seen {}
  set order {}
  set feeds {}
  set reaches {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net lane
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [plain_name $inst]
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      if {[regexp "^lane\\\[$lane\\\]\\.u_lane\\.slice\\." $name]
          || ![regexp {^(u_|lane\[|quad\[)} $name]} {
        if {![dict exists $feeds $inst]} {
          lappend order $inst
        }
        foreach output [signal_outputs $inst] {
          dict lappend feeds $inst $output
          lappend queue [list $output $lane]
        }
      } elseif {[regexp "^lane\\\[$lane\\\]\\.u_lane\\." $name]} {
        dict set reaches $net 1
      }
    }
  }

  # Only cells whose outputs lead on to the adder; the write-back side stays.
  set cells {}
  foreach inst $order {
    foreach output [dict get $feeds $inst] {
      if {[net_on_path $output $feeds $reaches]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc net_on_path {net feeds reaches} {
  global forwarding_memo
  if {[info exists forwarding_memo($net)]} {
    return $forwarding_memo($net)
  }
  set forwarding_memo($net) 0
  set result [dict exists $reaches $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {!$result && [$term isInputSignal] && [dict exists $feeds $inst]} {
      foreach output [dict get $feeds $inst] {
        if {[net_on_path $output $feeds $reaches]} {
          set result 1
          break
        }
      }
    }
  }
  set forwarding_memo($net) $result
  return $result
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Each multiplexer cell on the way is moved halfway between the drivers of its
# data inputs and the loads of its output, so that the distance from slice to
# adder is split over its stages. Select nets fan out across the slice and are
# left out.
proc spread_forwarding_cells {iterations {max_pins 8}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells [forwarding_cells]
  for {set pass 0} {$pass < $iterations} {incr pass} {
    foreach inst $cells {
      set drivers {}
      set loads {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          if {[$term isInputSignal] && [$other isOutputSignal]} {
            lappend drivers [center_of [$other getInst]]
          } elseif {[$term isOutputSignal] && [$other isInputSignal]} {
            lappend loads [center_of [$other getInst]]
          }
        }
      }
      if {[llength $drivers] == 0 || [llength $loads] == 0} {
        continue
      }
      lassign [mean_point [list [mean_point $drivers] [mean_point $loads]]] x y
      set box [$inst getBBox]
      set x [expr {round($x - [$box getDX] / 2.0)}]
      set y [expr {round($y - [$box getDY] / 2.0)}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$box getDX]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$box getDY]))}]
      $inst setLocation $x $y
    }
  }
  return [llength $cells]
}

proc bit_name {bus index} {
  return "$bus\[$index\]"
}

# A bus bit is named scan_in[0] when the netlist keeps the bus, and is stored
# escaped, as scan_in\[0\], when the netlist split it into single-bit ports.
proc find_port {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$term eq "NULL"} {
    error "no port $name"
  }
  return $term
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [find_port $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

proc pin_of {inst name} {
  set term [$inst findITerm $name]
  if {$term eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $term
}

# SWAP
# The kit's scan flops have only QN, and QN = !(SE ? SI : D), so each flop
# keeps its function and every chain stage inverts the shifted bit. Each flop
# is made anew under its own name, since the two masters' pins differ.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      if {[string match DFF* $name] || [string match SDF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        error "[$inst getName] is a $name, which has no scan twin here"
      }
      continue
    }
    set master [$db findMaster SDFH${drive}_ASAP7_75t_${vt}]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[pin_of $inst $pin] getNet]
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $instance_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [pin_of $flop $pin] connect $net
      }
    }
    [pin_of $flop SE] connect $enable
    incr swapped
  }
  return $swapped
}

# CLOCK DOMAINS
# A flop's domain is the clock port reached upstream from its CLK pin through
# clock gates, buffers and inverters.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[pin_of $inst CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[pin_of $inst A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  error "clock path from [$net getName] is too deep"
}

# A synchronizer's first stage takes its D, through a few gates such as its
# synchronous reset, from a flop of the other domain or from an input port (a
# raw reset). The search stops at flops and after three levels of gates.
proc first_stage {flop domain domains} {
  set nets [list [[pin_of $flop D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
          return 1
        }
      }
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        set source [$term getInst]
        if {[dict exists $domains $source]} {
          if {[dict get $domains $source] ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [llength $next] < 64} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# The flops of a domain are cut into bands by height, one band a chain. Each
# chain runs east along the lower half of its band and back west along the
# upper half, so both ends lie near the scan pins on the west edge.
proc order_chains {flops count} {
  set placed {}
  foreach flop $flops {
    lassign [location_of $flop] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $placed $first $last]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chains [lmap item [concat $lower $upper] {lindex $item 0}]
  }
  return $chains
}

# STITCH
proc stitch_scan_chains {core_chains report} {
  set block [ord::get_db_block]
  set domains {}
  set members {core_clk {} cfg_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_source [[pin_of $inst CLK] getNet]]
    if {![dict exists $members $domain]} {
      error "[$inst getName] is clocked from $domain"
    }
    dict set domains $inst $domain
    dict lappend members $domain $inst
  }

  set chains [order_chains [dict get $members core_clk] $core_chains]
  lappend chains [lindex [order_chains [dict get $members cfg_clk] 1] 0]

  set file [open $report w]
  set index 0
  foreach chain $chains {
    if {[llength $chain] < 2} {
      error "scan chain $index has [llength $chain] flops"
    }
    set domain [dict get $domains [lindex $chain 0]]

    # No chain may end on a synchronizer's first stage, whose output would then
    # reach a port as well as its second stage.
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [first_stage [lindex $chain $end] $domain $domains]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan chain $index holds only synchronizer first stages"
    }
    set last [lindex $chain $end]
    set chain [concat [lreplace $chain $end $end] [list $last]]

    [pin_of [lindex $chain 0] SI] connect [port_net [bit_name scan_in $index]]
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set previous [lindex $chain [expr {$position - 1}]]
      set output [[pin_of $previous QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$previous getName]_scan"]
        [pin_of $previous QN] connect $output
      }
      [pin_of [lindex $chain $position] SI] connect $output
    }
    connect_scan_output $index [lindex $chain end]

    puts $file "chain $index clock $domain flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    foreach flop $chain {
      puts $file "  [$flop getName]"
    }
    incr index
  }
  close $file
  return $index
}

# The RTL ties each scan output low. The tie is taken off the port, removed if
# nothing else uses it, and the port joins the chain's last QN.
proc connect_scan_output {index flop} {
  set block [ord::get_db_block]
  set term [find_port [bit_name scan_out $index]]
  set tied [$term getNet]
  if {$tied ne "NULL"} {
    $term disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach pin [$tied getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        } else {
          lappend ties [$pin getInst]
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  set output [[pin_of $flop QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [pin_of $flop QN] connect $output
  }

  # A buffer beside the flop drives the port, so that the flop's own net stays
  # local. A file entry flop at a chain's end would otherwise carry a net from
  # its read port across the die to the west pins.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [pin_of $buffer A] connect $output
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  [pin_of $buffer Y] connect $port_net
  $term connect $port_net
}

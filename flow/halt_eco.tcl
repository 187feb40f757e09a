# Release 1.1 as a functional ECO on the signed-off final database of release
# 1.0.1. The patch (flow/eco_patch.py) names the cells to add, the pins to
# connect and the gates left dead. This session applies it, places the new
# cells beside their nets with every start cell held in place, stitches the
# new registers into the core scan chains, repairs timing with new cells and
# buffers only, routes again only the nets that changed, and writes the final
# views of the ECO database.
#
# Environment: FLOW_DIR (the ECO's folder), STAGE, START (the start database
# and its SPEF, without extension), PATCH (the generated Tcl patch).

source $::env(FLOW_SOURCE)/setup.tcl
source $flow_source/scan.tcl
source $flow_source/eco_nets.tcl
set ::clock_tree_built 1

proc step {text} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $text"
}

read_db $::env(START).odb
read_corners
set_parasitics
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

read_spef -corner slow $::env(START).spef
read_spef -corner fast $::env(START).spef
report_slack $reports/before.txt

step "start state"
# START STATE
# Each cell's master and place, and each net's pins, before the change.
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

# Filler cells leave room for the new ones, and come back at the end.
remove_fillers

# The global router's incremental mode opens before the patch, so that the
# nets that the patch creates or reconnects are routed when it ends and get
# route guides. Opened after the patch (r09's ECO), it never saw the 78 new
# nets: they had no guides, the detailed router left them without wires and
# reported no violation, and the sign-off's LVS found them open.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

step "patch"
# PATCH
# The calls that the patch file makes. Cells and nets are found by name, as
# the database's netlist gave them to the patch.
set new_cells {}
set new_flops {}
set clock_templates {}
set removed_cells {}

# The database keeps a bracket of a flattened name escaped, as the netlist
# writer shows it unescaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] [db_name $name]
}
proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend ::new_cells [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
}
# A register of the new netlist becomes a scan flop, as the swap after
# synthesis makes every register.
proc eco_flop {name master_name} {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "eco: register $name is a $master_name, which has no scan twin here"
  }
  set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_${vt}]
  set flop [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
  lappend ::new_cells $flop
  lappend ::new_flops $flop
}
proc eco_connect {inst_name pin net_name} {
  set term [pin_of [find_inst $inst_name] $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect [find_net $net_name]
}
proc eco_clock_like {name template} {
  dict set ::clock_templates [db_name $name] [find_inst $template]
}
proc eco_remove {name} {
  set inst [find_inst $name]
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
}

source $::env(PATCH)
puts "eco: patch adds [llength $new_cells] cells ([llength $new_flops] registers) and removes [llength $removed_cells]"

# Nets that lost every pin to the patch go, and nets that lost their last
# load with them.
set empty_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}

step "placement"
# PLACEMENT
# Each new cell starts at the mean place of the placed pins on its nets, in a
# few rounds so that chains of new cells settle between their ends. Every
# start cell is locked while the new cells are legalized.
proc pin_places {inst} {
  set places {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED"} {
        lappend places [location_of $cell]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}
set core [$block getCoreArea]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set places [pin_places $inst]
    if {[llength $places] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach place $places {
      lassign $place x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {max([$core xMin], min([$core xMax] - 2000, $sx / [llength $places]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, $sy / [llength $places]))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex $::before($name) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

step "clocks"
# CLOCKS
# A new register takes the leaf clock net of the nearest start register on the
# same clock root (the port, or a clock gate's output) as the register that the
# patch named for it, and that register's scan enable net.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "eco: clock net [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[pin_of [$driver getInst] A] getNet]
    } else {
      return $net
    }
  }
  error "eco: clock path from [$net getName] is too deep"
}
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [info exists before([$inst getName])]} {
    dict lappend start_flops [[clock_root [[pin_of $inst CLK] getNet]] getName] $inst
  }
}
proc distance {a b} {
  lassign [location_of $a] ax ay
  lassign [location_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc nearest {inst candidates} {
  set best ""
  foreach other $candidates {
    set d [distance $inst $other]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}
foreach flop $new_flops {
  set template [dict get $clock_templates [$flop getName]]
  set root [[clock_root [[pin_of $template CLK] getNet]] getName]
  set neighbour [nearest $flop [dict get $start_flops $root]]
  [pin_of $flop CLK] connect [[pin_of $neighbour CLK] getNet]
  [pin_of $flop SE] connect [[pin_of $neighbour SE] getNet]
  puts "eco: [$flop getName] clocked with [$neighbour getName] on [[[pin_of $neighbour CLK] getNet] getName]"
}

step "scan"
# SCAN
# The chains are traced from their scan inputs. Each new register goes into a
# core chain (0 to 14, never the cfg_clk chain 15) right after the nearest
# chain member of its clock domain that is not a synchronizer's first stage:
# it takes that member's output as its scan input, and the next member's scan
# input takes the new register's output. A chain's last member is passed over,
# so that the scan outputs keep their drivers.
# The scan input ports and long scan nets are buffered: the trace passes
# through buffers.
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI"} {
          return $term
        }
        if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[pin_of $inst Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}
proc trace_chains {} {
  set chains {}
  for {set index 0} {$index < 16} {incr index} {
    set net [[find_port [bit_name scan_in $index]] getNet]
    set chain {}
    while {$net ne "NULL"} {
      set term [scan_load $net]
      if {$term eq ""} {
        break
      }
      set next [$term getInst]
      lappend chain $next
      if {[llength $chain] > 20000} {
        error "eco: scan chain $index does not end"
      }
      set net [[pin_of $next QN] getNet]
    }
    if {[llength $chain] < 2} {
      error "eco: scan chain $index traced to [llength $chain] flops"
    }
    lappend chains $chain
  }
  return $chains
}
set chains [trace_chains]
set domains {}
set chain_of {}
set chain_ends {}
for {set index 0} {$index < 16} {incr index} {
  foreach flop [lindex $chains $index] {
    dict set domains $flop [clock_source [[pin_of $flop CLK] getNet]]
    dict set chain_of $flop $index
  }
  dict set chain_ends [lindex $chains $index end] 1
}
foreach flop $new_flops {
  set domain [clock_source [[pin_of $flop CLK] getNet]]
  if {$domain ne "core_clk"} {
    error "eco: new register [$flop getName] is clocked from $domain; only core chains take new registers"
  }
  set candidates {}
  dict for {member index} $chain_of {
    if {$index < 15 && ![dict exists $chain_ends $member] && [dict get $domains $member] eq $domain
        && ![first_stage $member $domain $domains]} {
      lappend candidates $member
    }
  }
  set previous [nearest $flop $candidates]
  set index [dict get $chain_of $previous]
  set output [[pin_of $previous QN] getNet]
  set following [scan_load $output]
  [pin_of $flop SI] connect $output
  set flop_output [[pin_of $flop QN] getNet]
  if {$flop_output eq "NULL"} {
    set flop_output [odb::dbNet_create $block "[$flop getName]_scan"]
    [pin_of $flop QN] connect $flop_output
  }
  if {$following ne "" && [$following getNet] eq $output} {
    $following disconnect
    $following connect $flop_output
  } elseif {$following ne ""} {
    # A buffer between the two members: it now takes the new register's output.
    set buffered 0
    foreach term [$output getITerms] {
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]
          && [scan_load [[pin_of $inst Y] getNet]] eq $following} {
        $term disconnect
        $term connect $flop_output
        set buffered 1
      }
    }
    if {!$buffered} {
      error "eco: scan path after [$previous getName] is not a buffer chain"
    }
  } else {
    error "eco: no scan path after [$previous getName]"
  }
  dict set chain_of $flop $index
  dict set domains $flop $domain
  puts "eco: [$flop getName] joins scan chain $index after [$previous getName]"
}

# The chain report that the scan shift check reads, traced again.
set chains [trace_chains]
set file [open $reports/scan_chains.txt w]
for {set index 0} {$index < 16} {incr index} {
  set chain [lindex $chains $index]
  set domain [clock_source [[pin_of [lindex $chain 0] CLK] getNet]]
  puts $file "chain $index clock $domain flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  foreach flop $chain {
    puts $file "  [$flop getName]"
  }
}
close $file

step "repair"
# REPAIR
# Timing is repaired by sizing and new buffers, hold 8 ps clear: the target of
# 6 ps with 2 ps for the new routing. The release's whole-block route leaves
# many endpoints between 8 and 14 ps, which a wider margin would buffer too.
# Start cells that keep their master stay locked while new and resized
# cells are legalized; the report counts the start cells that were resized or
# moved.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 8
legalize_new
step "check placement"
check_placement -verbose

step "changed nets"
# CHANGED NETS
# A net is routed again when its pins changed or one of its cells is new.
# The signal nets of start cells that abut a new cell in its row go too, since
# a kept pin there can lose its access points (DRT-1231).
set added {}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    lappend added $inst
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
step "row neighbours"
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set neighbour_nets 0
foreach inst $added {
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
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
step "route"
# ROUTE
# Only the changed nets keep route guides, with the nets whose guides cross
# a new cell and those of pins on which an earlier round's router stopped
# (eco_nets.tcl, eco_rounds.sh); they are unwired before the global route
# ends, so that it guides them. flow/eco_route.tcl routes them in a session of
# its own from the database written here, and flow/halt_final.tcl fills,
# reports and writes the views.
foreach net [stop_pin_nets] {
  puts "eco: net [$net getName] is routed again after a router stop on its pin"
  dict set changed_nets [$net getName] $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set crossing [nets_crossing $added $changed_nets]
foreach net $crossing {
  dict set changed_nets [$net getName] $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $crossing] more nets cross a new cell on M1 to M3 and are routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_route.rpt
puts "eco: [keep_other_wires $changed_nets] nets keep their route guides"
# A changed net with two or more pins and no guide would stay unrouted.
set unguided {}
foreach net [dict values $changed_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] changed nets have no route guide: [lrange $unguided 0 9]"
}

set file [open $reports/changed.txt w]
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_cells {
  puts $file "removed $name"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $file "net $name"
}
close $file

set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[lindex $now 0] ne [lindex $before($name) 0]} {
      incr resized
    }
    if {[lrange $now 1 end] ne [lrange $before($name) 1 end]} {
      incr moved
    }
  }
}
set file [open $reports/eco.txt w]
puts $file "cells added: [llength $added], of them registers: [llength $new_flops]"
puts $file "cells removed: [llength $removed_cells]"
puts $file "start cells resized: $resized"
puts $file "start cells moved: $moved"
puts $file "signal nets to route again: [dict size $changed_nets], of them beside new cells: $neighbour_nets, crossing new cells: [llength $crossing]"
close $file

global_connect
write_db $flow_dir/eco_guided.odb
step "patch written"

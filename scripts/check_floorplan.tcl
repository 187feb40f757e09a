set failed 0
proc pass {item text} {
  puts [format "PASS %-22s %s" $item $text]
}
proc fail {item text} {
  global failed
  puts [format "FAIL %-22s %s" $item $text]
  incr failed
}
proc note {item text} {
  puts [format "NOTE %-22s %s" $item $text]
}
proc finish {} {
  global failed
  if {$failed > 0} {
    puts "check_floorplan: FAIL ($failed items)"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# SPECIFICATION TARGETS
set target_utilization 54.0
set utilization_tolerance 1.0
set target_aspect 1.4
set aspect_tolerance 0.01
set top_signal_layer 7
set supply_layer M9
set chain_count 16

# INPUTS
# OpenROAD passes no arguments to a script, so the database is named in ODB.
# The synthesized netlist is read from the same folder unless SYNTH names one.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL no readable database in ODB"
  exit 1
}
set odb $::env(ODB)
set flow_dir [file dirname $odb]
set synth [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "$flow_dir/synth.v"}]
set flow_source [expr {[info exists ::env(FLOW_SOURCE)] ? $::env(FLOW_SOURCE) : "flow"}]
foreach path [list $synth $flow_source/floorplan.tcl] {
  if {![file readable $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "database $odb, netlist $synth"

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$die_width / $die_height}]
set text [format "die %.3f x %.3f um, width:height %.4f (target %.1f within 1%%), core %.3f x %.3f um (%.4f)" \
  $die_width $die_height $aspect $target_aspect $core_width $core_height [expr {$core_width / $core_height}]]
if {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance} {
  pass outline $text
} else {
  fail outline $text
}

# UTILIZATION AT THE FLOORPLAN
# Standard cells of the synthesized netlist plus macros, over the core. Cell
# sizes come from the database's LEF masters.
set db [ord::get_db]
set synthesized_cells 0
set synthesized_area 0.0
set macro_area 0.0
set unknown {}
set text [read_text $synth]
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $text] {
  if {$master in {module input output inout wire assign}} {
    continue
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    dict incr unknown $master
    continue
  }
  set area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
  if {[$cell isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set synthesized_area [expr {$synthesized_area + $area}]
    incr synthesized_cells
  }
}
if {[dict size $unknown] > 0 || $synthesized_cells == 0} {
  fail utilization "netlist cells without a master: [dict keys $unknown], $synthesized_cells cells read"
} else {
  set core_area [expr {$core_width * $core_height}]
  set utilization [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
  set text [format "%.2f%% (target %.0f%% within %.0f point): %d synthesized cells %.1f um2, macros %.1f um2, core %.1f um2" \
    $utilization $target_utilization $utilization_tolerance $synthesized_cells $synthesized_area $macro_area $core_area]
  if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
    pass utilization $text
  } else {
    fail utilization $text
  }
}

# Present cells, taps and buffers included, for comparison only.
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
note utilization [format "in this database %.2f%% (cells %.1f um2 with taps, scan and buffers)" \
  [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}] $placed_area]

# MACRO ORIENTATION
# Bank 0 parts face east (MY) and bank 1 parts west (R0) across their
# channels. The risk arrays stand R0 on the east edge, the credit table MY in
# the north-west corner.
set macros {}
set expected_counts {bank0 3 bank1 3 risk 3 credit 1}
set counts {bank0 0 bank1 0 risk 0 credit 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  switch -glob -- "$master $name" {
    "fakeram_256x128 *bank0*" { set role bank0; set orient MY }
    "fakeram_256x128 *bank1*" { set role bank1; set orient R0 }
    "fakeram_256x64 *" { set role risk; set orient R0 }
    "fakeram7_64x256 *" { set role credit; set orient MY }
    default {
      fail macro "$name ($master) has no place in the floorplan"
      continue
    }
  }
  dict incr counts $role
  set text [format "%-26s %-16s %-6s %s" $name $master $role [$inst getOrient]]
  if {[$inst getOrient] eq $orient} {
    pass orientation $text
  } else {
    fail orientation "$text, expected $orient"
  }
}
if {$counts ne $expected_counts} {
  fail macros "found $counts, expected $expected_counts"
}

# KEEP-OUTS
# The flow cuts the rows around each macro with tapcell's halo. No row may come
# closer than that halo, or than an instance halo where one is set.
set floorplan_script [read_text $flow_source/floorplan.tcl]
if {![regexp {\ntapcell\s} $floorplan_script]
    || ![regexp -- {-halo_width_x\s+([0-9.]+)} $floorplan_script -> halo_x]
    || ![regexp -- {-halo_width_y\s+([0-9.]+)} $floorplan_script -> halo_y]} {
  fail keep-out "flow/floorplan.tcl sets no tapcell halo around the macros"
  set halo_x 0.0
  set halo_y 0.0
}
set rows [$block getRows]
foreach inst $macros {
  set box [$inst getBBox]
  set need_x $halo_x
  set need_y $halo_y
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set need_x [expr {max($need_x, [um [$halo xMin]], [um [$halo xMax]])}]
    set need_y [expr {max($need_y, [um [$halo yMin]], [um [$halo yMax]])}]
  }
  set nearest_x 1e9
  set nearest_y 1e9
  set intruders 0
  foreach row $rows {
    set area [$row getBBox]
    set dx [um [expr {max(0, [$area xMin] - [$box xMax], [$box xMin] - [$area xMax])}]]
    set dy [um [expr {max(0, [$area yMin] - [$box yMax], [$box yMin] - [$area yMax])}]]
    if {$dx < $need_x - 1e-6 && $dy < $need_y - 1e-6} {
      incr intruders
    }
    if {$dy == 0} {
      set nearest_x [expr {min($nearest_x, $dx)}]
    }
    if {$dx == 0} {
      set nearest_y [expr {min($nearest_y, $dy)}]
    }
  }
  set across none
  set over none
  if {$nearest_x < 1e9} {
    set across [format %.2f $nearest_x]
  }
  if {$nearest_y < 1e9} {
    set over [format %.2f $nearest_y]
  }
  set text [format "%-26s nearest row %s um across, %s um above or below (keep-out %.2f x %.2f um)" [$inst getName] \
    $across $over $need_x $need_y]
  if {$need_x <= 0 || $need_y <= 0} {
    fail keep-out "$text: no keep-out"
  } elseif {$intruders > 0} {
    fail keep-out "$text: $intruders rows inside it"
  } else {
    pass keep-out $text
  }
}

# PIN SIDES AND ORDER
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set south_order [concat [bits ord_data 64] ord_valid ord_ready [bits dec_data 64] dec_valid dec_ready]
set west_names [concat cfg_req cfg_write cfg_ack [bits cfg_addr 16] [bits cfg_wdata 32] [bits cfg_rdata 32] \
  core_clk cfg_clk core_rst_n cfg_rst_n scan_en [bits scan_in 16] [bits scan_out 16]]

set south {}
set west {}
set supply_terms {}
set misplaced {}
set above_top {}
foreach term [$block getBTerms] {
  # Bus bits are stored escaped in the database.
  set name [string map {\\ ""} [$term getName]]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_terms $term
    continue
  }
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
    lappend above_top "$name on $layer"
  }
  if {[$box yMin] == [$die yMin]} {
    lappend south [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west $name
  } else {
    lappend misplaced "$name (not on the south or west edge)"
  }
}

set south_names [lmap pin [lsort -integer -index 1 $south] {lindex $pin 0}]
if {$south_names eq $south_order} {
  pass "south pins" "[llength $south_names] pins west to east: ord_data\[0..63\] ord_valid ord_ready dec_data\[0..63\] dec_valid dec_ready"
} else {
  set first ""
  foreach expected $south_order found $south_names {
    if {$expected ne $found} {
      set first "first difference: expected $expected, found $found"
      break
    }
  }
  fail "south pins" "[llength $south_names] pins, expected [llength $south_order]; $first"
}
set missing_west [lmap name $west_names {expr {$name in $west ? [continue] : $name}}]
set extra_west [lmap name $west {expr {$name in $west_names ? [continue] : $name}}]
if {[llength $missing_west] == 0 && [llength $extra_west] == 0} {
  pass "west pins" "[llength $west] pins: register port, scan, clocks and resets"
} else {
  fail "west pins" "missing [lrange $missing_west 0 9], unexpected [lrange $extra_west 0 9]"
}
if {[llength $misplaced] > 0} {
  fail "pin sides" "[llength $misplaced] pins elsewhere: [lrange $misplaced 0 9]"
}

# ROUTING LAYERS
# Signal pins and the flow's routing settings stay at M7 or below, and the
# supply pins are on M9.
if {[llength $above_top] == 0} {
  pass "signal pin layers" "every signal pin on M$top_signal_layer or below"
} else {
  fail "signal pin layers" "[llength $above_top] pins above M$top_signal_layer: [lrange $above_top 0 9]"
}

set settings 0
set failed_before $failed
foreach script [lsort [glob $flow_source/*.tcl]] {
  foreach line [split [read_text $script] "\n"] {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    set options [regexp -all -inline {(-signal|-clock|-top_routing_layer|-max_routing_layer)\s+(M\d+-)?M(\d+)} $line]
    if {[regexp {set_routing_layers|-top_routing_layer|-max_routing_layer} $line] && [llength $options] == 0} {
      fail "flow routing layers" "[file tail $script]: unparsed line: [string trim $line]"
    }
    foreach {setting option low level} $options {
      incr settings
      if {$level > $top_signal_layer} {
        fail "flow routing layers" "[file tail $script]: $setting"
      }
    }
  }
}
set database_top [$block getMaxRoutingLayer]
if {$database_top > $top_signal_layer} {
  fail "flow routing layers" "database top routing layer M$database_top"
}
if {$settings == 0} {
  fail "flow routing layers" "no set_routing_layers or top routing layer found in $flow_source"
} elseif {$failed == $failed_before} {
  pass "flow routing layers" "$settings settings in $flow_source, none above M$top_signal_layer"
}

foreach net_name {VDD VSS} {
  set layers {}
  foreach term $supply_terms {
    if {[$term getName] ne $net_name} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[dict size $layers] == 1 && [dict exists $layers $supply_layer]} {
    pass "supply pins" "$net_name: [dict get $layers $supply_layer] pin shapes on $supply_layer"
  } else {
    fail "supply pins" "$net_name: pin shapes by layer: [expr {[dict size $layers] ? $layers : "none"}]"
  }
}

# SCAN CHAINS
# A chain is stitched when its scan_out port is driven by a flop, through
# port buffers or inverters at most.
proc driver_of {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set stitched 0
set tied 0
set other {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set term [$block findBTerm "scan_out\[$chain\]"]
  if {$term eq "NULL"} {
    set term [$block findBTerm "scan_out\\\[$chain\\\]"]
  }
  if {$term eq "NULL"} {
    lappend other "scan_out\[$chain\] missing"
    continue
  }
  set driver [driver_of [$term getNet]]
  set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  if {[regexp {^(SDF|DFF)} $master]} {
    incr stitched
  } elseif {$master eq "" || [string match TIE* $master]} {
    incr tied
  } else {
    lappend other "scan_out\[$chain\] driven by $master"
  }
}
set extra_ports [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] scan_out*]]

# The flow stitches the chains in the place stage and lists them in its report.
set stage [file rootname [file tail $odb]]
set chain_report $flow_dir/reports/place/scan_chains.txt
set claimed [expr {$stage ni {synth floorplan pdn} && [file exists $chain_report]}]
if {[llength $other] > 0 || $extra_ports != $chain_count} {
  fail "scan chains" "$extra_ports scan_out ports; [join $other {, }]"
} elseif {$stitched == $chain_count} {
  pass "scan chains" "$stitched scan_out ports driven by flops"
} elseif {$stitched == 0 && !$claimed} {
  note "scan chains" "not stitched yet in $stage ($tied scan_out ports tied or undriven, no chain report for this stage)"
} else {
  fail "scan chains" "$stitched of $chain_count scan_out ports driven by flops, $tied tied or undriven; chain report [expr {$claimed ? "present" : "absent"}]"
}

finish

set limit_um 50.0

# OpenROAD passes no arguments to a script, so the database is named in ODB.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL no readable database in ODB"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "database $::env(ODB)"

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Where a cell belongs: the slice of lane s, the rest of lane s (its adder and
# pipeline), another unit, or no unit at all (buffers and clones that repair
# added).
proc place_of {inst} {
  set name [plain_name $inst]
  if {[regexp {^lane\[(\d+)\]\.u_lane\.slice\.} $name -> lane]} {
    return [list slice $lane]
  }
  if {[regexp {^lane\[(\d+)\]\.u_lane\.} $name -> lane]} {
    return [list lane $lane]
  }
  if {[regexp {^(u_|lane\[|quad\[)} $name]} {
    return [list unit ""]
  }
  return [list loose ""]
}

proc output_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# READ PORT SOURCES
# Every entry flop of every lane's file slice starts a trace.
set starts {}
foreach inst [$block getInsts] {
  if {[regexp {^lane\[(\d+)\]\.u_lane\.slice\.g_entry\[\d+\]\.vector\[\d+\]} [plain_name $inst] -> lane]
      && [[$inst getMaster] isSequential]} {
    foreach net [output_nets $inst] {
      lappend starts [list $net $lane]
    }
  }
}
if {[llength $starts] == 0} {
  puts "FAIL no file slice entry flops found (lane\[s\].u_lane.slice.g_entry\[e\].vector\[b\])"
  exit 1
}

# TRACE
# Forward from the entry flops through the slice's read muxes and any loose
# repair cells. A net that reaches a cell of its own lane outside the slice
# has reached the adder; write-back and other branches never do.
set next {}
set reaches {}
set lane_of {}
set queue $starts
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net lane
  if {[dict exists $lane_of $net]} {
    continue
  }
  dict set lane_of $net $lane
  dict set next $net {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    lassign [place_of $inst] where owner
    if {$where eq "lane" && $owner == $lane && ![[$inst getMaster] isSequential]} {
      dict set reaches $net 1
      continue
    }
    if {[[$inst getMaster] isSequential] || $where eq "unit" || $where eq "lane"
        || ($where eq "slice" && $owner != $lane)} {
      continue
    }
    foreach output [output_nets $inst] {
      dict lappend next $net $output
      lappend queue [list $output $lane]
    }
  }
}

# A net is on a forwarding path when it reaches the adder itself or feeds a
# net that does.
proc on_path {net} {
  global next reaches memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set memo($net) 0
  set result [dict exists $reaches $net]
  foreach output [dict get $next $net] {
    if {[on_path $output]} {
      set result 1
    }
  }
  set memo($net) $result
  return $result
}

# LENGTH
# Routed length where the net has wires, else the half-perimeter of its pins.
# The wire's own getLength returns an unusable pointer in Tcl, so the path
# points are summed from the wire decoder. Each path, branch or short starts
# a new run of points.
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0])
                         + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                              $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return $total
}

proc net_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [expr {double([routed_length $wire]) / $dbu}] routed]
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {double($width + $height) / $dbu}] hpwl]
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "FAIL $unplaced cells are not placed, so net lengths mean nothing"
  exit 1
}

set kinds {routed 0 hpwl 0}
set worst {}
set count 0
dict for {net lane} $lane_of {
  if {![on_path $net]} {
    continue
  }
  lassign [net_length $net] length kind
  dict incr kinds $kind
  incr count
  if {![dict exists $worst $lane] || $length > [lindex [dict get $worst $lane] 0]} {
    dict set worst $lane [list $length [$net getName] $kind]
  }
}
if {$count == 0} {
  puts "FAIL no net from a read port reaches a lane adder"
  exit 1
}
if {[dict size $worst] != 16} {
  puts "FAIL forwarding nets found in [dict size $worst] lanes, expected 16"
  exit 1
}

# REPORT
puts "$count nets from the read ports to the adders: [dict get $kinds routed] routed length, [dict get $kinds hpwl] half-perimeter"
set overall {0 "" ""}
set over 0
foreach lane [lsort -integer [dict keys $worst]] {
  lassign [dict get $worst $lane] length name kind
  puts [format "lane %2d  longest %6.2f um (%s)  %s" $lane $length $kind $name]
  if {$length > [lindex $overall 0]} {
    set overall [list $length $name $kind $lane]
  }
  if {$length > $limit_um} {
    incr over
  }
}
lassign $overall length name kind lane
set text [format "worst %.2f um (%s) in lane %d, %s; limit %.0f um" $length $kind $lane $name $limit_um]
if {$over > 0} {
  puts "FAIL $text; $over lanes over"
  exit 1
}
puts "PASS $text"

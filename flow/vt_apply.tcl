source $::env(FLOW_SOURCE)/setup.tcl

# The swaps chosen by the vt session are made on the routed database that it
# started from (VT_FROM, the eco stage's by default), in a session without
# timing or routing, so that every wire stays.
set vt_from [expr {[info exists ::env(VT_FROM)] ? $::env(VT_FROM) : "eco"}]
read_db $flow_dir/$vt_from.odb
set db [ord::get_db]
set block [ord::get_db_block]

set swaps 0
set file [open $reports/swaps.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name from to
  [$block findInst $name] swapMaster [$db findMaster $to]
  incr swaps
}
close $file

set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "vt: $swaps cells swapped, $unwired signal nets without wires"
if {$unwired > 0} {
  error "vt: $unwired signal nets lost their wires"
}

save_stage

set slvt_limit 35.0

# OpenROAD passes no arguments to a script, so the database is named in ODB.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL no readable database in ODB"
  exit 1
}
read_db $::env(ODB)
puts "database $::env(ODB)"

# COUNT
# Fill, taps and decap carry no logic and are left out, as are the macros.
set counts {L 0 SL 0 R 0}
set excluded {}
set unparsed {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macro
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name kind]} {
    dict incr excluded $kind
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    dict incr unparsed $name
    continue
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
puts "excluded: [expr {[dict size $excluded] ? $excluded : "nothing"}]"
if {[dict size $unparsed] > 0} {
  puts "FAIL cells of no known threshold flavour: $unparsed"
  exit 1
}
if {$total == 0} {
  puts "FAIL no standard cells in the database"
  exit 1
}

# SHARES
foreach {flavour label} {SL SLVT L LVT R RVT} {
  puts [format "%-4s %7d cells %6.2f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "all  %7d cells" $total]
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $slvt_limit} {
  puts [format "FAIL SLVT share %.2f%% is above the limit of %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "PASS SLVT share %.2f%% (limit %.0f%%)" $share $slvt_limit]

source $::env(FLOW_SOURCE)/setup.tcl

read_db $flow_dir/place.odb
read_corners
set_parasitics
set failures {}

# CONSTRAINTS
# The functional SDC is read as sign-off reads it, with scan_en held. Every
# name in it matches an object, and every endpoint is timed.
sta::redirect_string_begin
read_sdc $flow_source/func.sdc
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no .* matched} $line]} {
    lappend failures "constraint: $line"
  }
}
estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.txt
set file [open $reports/unconstrained.txt]
set unconstrained [string trim [read $file]]
close $file
if {$unconstrained ne ""} {
  lappend failures "unconstrained endpoints, listed in $reports/unconstrained.txt"
}

# MACROS
# Each macro is fixed inside the core in R0 or MY, on the M4 track grid, and
# overlaps no other macro.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name is in [$inst getOrient]"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    lappend failures "$name is off the M4 track grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$term getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

set file [open $reports/failures.txt w]
foreach failure $failures {
  puts $file $failure
}
close $file
if {[llength $failures] > 0} {
  puts [join $failures "\n"]
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed"

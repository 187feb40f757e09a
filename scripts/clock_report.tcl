# CORNERS
# Each corner is timed in a session of its own, because arrivals read in a
# session with both corners loaded mix them.
set script [file normalize [info script]]
if {![info exists ::env(CORNER)]} {
  set status 0
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -exit $script 2>@1} output]} {
      set status 1
    }
    puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(corner|clock|  |FAIL|Error|database)}] "\n"]
  }
  if {$status} {
    puts "clock_report: FAIL"
    exit 1
  }
  puts "clock_report: done"
  exit 0
}

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# INPUTS
# OpenROAD passes no arguments to a script, so the database is named in ODB
# and a SPEF, where one is given, in SPEF.
set corner $::env(CORNER)
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  fail "no readable database in ODB"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  fail "no readable SPEF at $spef"
}

# FLOW SETTINGS
# The flow's setup gives the parasitic settings and reads its constraints.
# Its reports go to a folder of this script's own.
set ::env(FLOW_DIR) [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
set ::env(STAGE) clock_report
foreach {name value} [list PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 FLOW_SOURCE flow TOP smew_prc \
    MACROS "fakeram_256x128 fakeram_256x64 fakeram7_64x256" THREADS 4] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $::env(FLOW_SOURCE)/setup.tcl

read_db $::env(ODB)
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT,RVT}_${tag}_nldm_*.lib*]] {
  read_liberty -corner $corner $path
}
foreach macro $macro_masters {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
set_parasitics
set ::clock_tree_built 1
read_constraints
if {$spef ne ""} {
  read_spef -corner $corner $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "database $::env(ODB)"
puts "corner $corner ($tag libraries), $parasitics"

# A built tree has buffers between the clock port and the registers.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match CKINV* [[$inst getMaster] getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  fail "no clock tree buffers in the database: run it on a database after CTS"
}

# ARRIVALS
# A register's clock arrival is taken midway between the early and the late
# arrival of its rising edge, which the 5% derates set apart. Clock gates are
# no sinks, and macro clock pins are listed apart.
proc arrival_ps {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set arrivals {}
set clocked_registers 0
set clocked_macros 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set time [arrival_ps $pin]
    if {[string match fakeram* $master]} {
      lappend macros $time
    } else {
      dict set registers [get_full_name [get_cells -of_objects $pin]] $time
    }
  }
  if {[dict size $registers] == 0} {
    fail "clock $name reaches no register"
  }
  lassign [summary [dict values $registers]] low mean high skew
  puts [format "clock %-8s period %6.0f ps  %5d registers  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps" \
    $name [get_property $clock period] [dict size $registers] $low $mean $high $skew]
  if {[llength $macros] > 0} {
    lassign [summary $macros] low macro_mean high
    puts [format "  %-14s %5d macros     clock pins   min %6.1f  mean %6.1f  max %6.1f ps" "" [llength $macros] $low $macro_mean $high]
  }
  dict set arrivals $name [list $mean $registers [get_property $clock period]]
  incr clocked_registers [dict size $registers]
  incr clocked_macros [llength $macros]
}

# Every flop and macro of the block must be on a tree.
set flops 0
set rams 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr rams
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  }
}
if {$clocked_registers != $flops || $clocked_macros != $rams} {
  fail "clocks reach $clocked_registers of $flops flops and $clocked_macros of $rams macros"
}

# PORT REGISTERS
# Registers that capture an input of an interface or launch one of its
# outputs, against the mean arrival of all registers of their clock. The
# sign-off timing check judges them against the specification's limit, so
# they are only printed here.
set interfaces {
  order    {ord_data* ord_valid ord_ready}
  decision {dec_data* dec_valid dec_ready}
  register {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
}
dict for {interface patterns} $interfaces {
  set ports [get_ports $patterns]
  set cells {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set found [sta::get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set found [sta::get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $found {
      dict set cells [get_full_name $cell] 1
    }
  }
  set deviations {}
  set clock_name ""
  dict for {name item} $arrivals {
    lassign $item mean registers period
    foreach cell [dict keys $cells] {
      if {[dict exists $registers $cell]} {
        lappend deviations [expr {[dict get $registers $cell] - $mean}]
        set clock_name $name
        set clock_period $period
      }
    }
  }
  if {[llength $deviations] == 0} {
    fail "no registers found on the $interface interface"
  }
  lassign [summary $deviations] low middle high
  set worst [expr {max(abs($low), abs($high))}]
  puts [format "  %-10s %-8s %4d port registers  from mean %+6.1f to %+6.1f ps  worst %5.1f ps  (5%% of the period %.1f ps, or 30 ps)" \
    $interface $clock_name [llength $deviations] $low $high $worst [expr {0.05 * $clock_period}]]
}

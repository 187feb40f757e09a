if {![info exists ::env(FLOW_HOME)]} {
  puts "FAIL FLOW_HOME is not set"
  exit 1
}
set kit_verilog $::env(FLOW_HOME)/platforms/asap7/verilog
set cell_models [concat [lsort [glob -nocomplain $kit_verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]] [list $kit_verilog/stdcell/empty.v]]

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc run {log args} {
  if {[catch {exec {*}$args >& $log} message]} {
    puts [exec tail -n 20 $log]
    fail "[lindex $args 0] stopped: see $log"
  }
}

proc require {tool} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# PORTS
# The port names in the header of module top: plain names, or bus bits that
# Yosys split into escaped names such as \ord_data[3].
proc netlist_ports {netlist top} {
  set text [read_text $netlist]
  if {![regexp "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> header]} {
    fail "no module $top in $netlist"
  }
  set ports {}
  foreach item [split $header ","] {
    set item [string trim $item]
    if {$item ne ""} {
      lappend ports $item
    }
  }
  return $ports
}

# One named connection per port: a split bit goes to the same bit of the
# testbench bus of that name.
proc port_connections {ports buses} {
  set lines {}
  foreach port $ports {
    if {[regexp {^\\([A-Za-z_]\w*)\[(\d+)\]$} $port -> bus bit]} {
      set signal "$bus\[$bit\]"
    } elseif {[regexp {^[A-Za-z_]\w*$} $port]} {
      set bus $port
      set signal $port
    } else {
      fail "unparsed port name $port"
    }
    if {$bus ni $buses} {
      fail "port $port is not a port of the design"
    }
    lappend lines "    .$port ($signal)"
  }
  return [join $lines ",\n"]
}

# CELL MODELS
# The kit ships Verilog for the RVT cells only. Every LVT and SLVT cell has the
# same function, so each one used becomes a wrapper around its RVT twin.
proc kit_modules {} {
  global cell_models
  set modules {}
  foreach path $cell_models {
    set text [string map [list endmodule \x01] [read_text $path]]
    foreach chunk [split $text \x01] {
      if {![regexp -indices {module\s+\w+_ASAP7_75t_R\s*(?:\([^)]*\))?\s*;} $chunk found]} {
        continue
      }
      regexp {module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;} $chunk -> name header
      set declarations {}
      foreach line [split [string range $chunk [lindex $found 0] end] "\n"] {
        if {[regexp {^\s*(input|output)\s+[^;]+;} $line declaration]} {
          lappend declarations [string trim $declaration]
        }
      }
      dict set modules $name [list $header $declarations]
    }
  }
  return $modules
}

proc cell_alias_file {netlist path} {
  set text [read_text $netlist]
  set used {}
  foreach {whole name flavour} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(L|SL|R)\s} $text] {
    dict set used "${name}_ASAP7_75t_$flavour" [list $name $flavour]
  }
  set modules [kit_modules]
  set lines {}
  dict for {cell item} $used {
    lassign $item name flavour
    if {![dict exists $modules $name]} {
      fail "no kit model for $cell"
    }
    if {$flavour eq "R"} {
      continue
    }
    lassign [dict get $modules $name] ports declarations
    if {[string trim $ports] eq ""} {
      lappend lines "module $cell;" "endmodule"
      continue
    }
    lappend lines "module $cell ($ports);"
    foreach declaration $declarations {
      lappend lines "  $declaration"
    }
    lappend lines "  ${name}_ASAP7_75t_R twin ($ports);" "endmodule"
  }
  write_text $path "[join $lines \n]\n"
  return [dict size $used]
}

# The kit's flops switch in zero time, so behind a zero-delay clock tree a bit
# could pass two flops on one edge. A run-time copy of the sequential models
# gives every flop and latch output 10 ps.
proc delayed_models {folder} {
  global cell_models
  set files {}
  foreach path $cell_models {
    if {[string match *_SEQ_* [file tail $path]]} {
      set text [read_text $path]
      set count [regsub -all {\n(\s*)buf \((QN?), } $text "\n\\1buf #0.01 (\\2, " text]
      if {$count == 0} {
        fail "no flop outputs found in $path"
      }
      set path $folder/[file tail $path]
      write_text $path $text
    }
    lappend files $path
  }
  return $files
}

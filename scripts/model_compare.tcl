# TOLERANCES
# Model against flat timing without derates, in ps. Setup and hold are the
# same sum on both sides. The model reads its clock to output from a load
# table at 10 fF, where flat timing also has the output net's own wire.
set tolerances {setup 0.05 hold 0.05 latest 2.0}

# The early output table is written at 0.1 ps.
set table_tolerance 0.1

# Ports that carry fewer figures. Both modes hold scan_en by case analysis,
# and the raw resets have no hold requirement.
set untimed_ports {scan_en}
set setup_only_ports {core_rst_n cfg_rst_n}

set interfaces {
  order    {ord_*}
  decision {dec_*}
  register {cfg_*}
  scan     {scan_*}
  reset    {*_rst_n}
}

# INPUTS
# OpenROAD passes no arguments to a script, so everything comes from the
# environment, with the Makefile's folders as defaults.
foreach {name value} [list FLOW_DIR build/flow VIEWS_DIR build/views CHECKS_DIR build/checks \
    PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 MACROS "fakeram_256x128 fakeram_256x64 fakeram7_64x256" \
    THREADS 2] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set flow_dir $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set work $::env(CHECKS_DIR)/model_compare
set platform $::env(PLATFORM_DIR)

# CORNERS
# Each corner takes two sessions, one with the model in a wrapper and one
# with the final database, because a session holds one design. They print
# their figures, and they are compared here, so that a session that crashes or
# leaves out a port fails.
set script [file normalize [info script]]
if {![info exists ::env(COMPARE_SESSION)]} {
  set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow fast"}]
  set failures {}

  foreach corner $corners {
    if {$corner ni {slow fast}} {
      lappend failures "unknown corner $corner"
      continue
    }
    set tag [dict get {slow SS fast FF} $corner]
    set figures {model {} flat {} ocv {}}
    set ports {model {} flat {}}
    foreach session {model flat} {
      set ::env(CORNER) $corner
      set ::env(COMPARE_SESSION) $session
      set status [catch {exec openroad -threads $::env(THREADS) -no_init -no_splash -exit $script 2>@1} output]
      unset ::env(COMPARE_SESSION)
      set lines [split $output \n]
      foreach line [lsearch -all -inline -regexp $lines {^(database|model|libraries|parasitics|constraints|FAIL|Error|\[ERROR)}] {
        puts "$tag $session: $line"
      }
      if {$status} {
        lappend failures "$tag $session session ended with an error"
      }
      if {[lsearch -exact $lines "session $session $corner done"] < 0} {
        lappend failures "$tag $session session did not finish"
        continue
      }
      foreach line [lsearch -all -inline -glob $lines "port *"] {
        dict lappend ports $session [lrange $line 1 2]
      }
      foreach line [lsearch -all -inline -glob $lines "figure *"] {
        lassign $line - port figure clock nominal derated
        dict set figures $session [list $port $figure $clock] $nominal
        if {$session eq "flat"} {
          dict set figures ocv [list $port $figure $clock] $derated
        }
      }
    }

    # PORTS
    # The wrapper takes its ports from the abstract, so a port that the model
    # lacks or misnames leaves its figures empty.
    set flat_ports [lsort [dict get $ports flat]]
    set model_ports [lsort [dict get $ports model]]
    if {[llength $flat_ports] == 0} {
      lappend failures "$tag no ports read from the database"
    }
    foreach entry $flat_ports {
      if {$entry ni $model_ports} {
        lappend failures "$tag port [lindex $entry 0] ([lindex $entry 1]) is not on the model's wrapper"
      }
    }
    foreach entry $model_ports {
      if {$entry ni $flat_ports} {
        lappend failures "$tag port [lindex $entry 0] ([lindex $entry 1]) of the wrapper is not in the database"
      }
    }
    foreach {interface patterns} $interfaces {
      set matched 0
      foreach entry $flat_ports {
        foreach pattern $patterns {
          if {[string match $pattern [lindex $entry 0]]} {
            incr matched
          }
        }
      }
      if {$matched == 0} {
        lappend failures "$tag no port of the $interface interface"
      }
    }

    # EXPECTED FIGURES
    set expected {}
    foreach entry $flat_ports {
      lassign $entry port direction
      if {$direction eq "output"} {
        dict set expected $port {latest earliest}
      } elseif {$direction eq "clock" || $port in $untimed_ports} {
        continue
      } elseif {$port in $setup_only_ports} {
        dict set expected $port {setup}
      } else {
        dict set expected $port {setup hold}
      }
    }
    foreach session {model flat} {
      set found {}
      foreach key [dict keys [dict get $figures $session]] {
        lassign $key port figure
        dict set found [list $port $figure] 1
        if {![dict exists $expected $port] || $figure ni [dict get $expected $port]} {
          lappend failures "$tag $session has an unexpected $figure figure for $port"
        }
      }
      dict for {port kinds} $expected {
        foreach figure $kinds {
          if {![dict exists $found [list $port $figure]]} {
            lappend failures "$tag $session has no $figure figure for $port"
          }
        }
      }
    }

    # TABLE
    # Difference is model minus flat. On the earliest clock to output it is
    # how far the model, which has one arc, is optimistic for hold.
    puts ""
    puts "$tag: model smew_prc_$corner.lib in a wrapper against flat timing of $flow_dir/final.odb"
    puts [format "%-16s %-9s %-14s %9s %9s %9s %9s" port figure clock model flat "flat OCV" difference]
    set largest {}
    foreach key [lsort -dictionary [dict keys [dict get $figures flat]]] {
      lassign $key port figure clock
      set flat [dict get $figures flat $key]
      set derated [dict get $figures ocv $key]
      if {![string is double -strict $derated]} {
        lappend failures "$tag flat timing with OCV has no $figure figure for $port on $clock"
        continue
      }
      if {![dict exists $figures model $key]} {
        lappend failures "$tag model has no $figure figure for $port on $clock"
        puts [format "%-16s %-9s %-14s %9s %9.2f %9.2f %9s" $port $figure $clock - $flat $derated -]
        continue
      }
      set model [dict get $figures model $key]
      set difference [expr {$model - $flat}]
      puts [format "%-16s %-9s %-14s %9.2f %9.2f %9.2f %+9.2f" $port $figure $clock $model $flat $derated $difference]
      if {![dict exists $largest $figure] || abs($difference) > abs([lindex [dict get $largest $figure] 0])} {
        dict set largest $figure [list $difference $port]
      }
      set pessimism [expr {$figure eq "earliest" ? $flat - $derated : $derated - $flat}]
      if {![dict exists $largest ${figure}_ocv] || $pessimism > [lindex [dict get $largest ${figure}_ocv] 0]} {
        dict set largest ${figure}_ocv [list $pessimism $port]
      }
      if {[dict exists $tolerances $figure] && abs($difference) > [dict get $tolerances $figure]} {
        lappend failures [format "%s %s %s on %s: model %.2f ps, flat %.2f ps, over the tolerance of %.2f ps" \
          $tag $port $figure $clock $model $flat [dict get $tolerances $figure]]
      }
    }
    foreach key [dict keys [dict get $figures model]] {
      if {![dict exists $figures flat $key]} {
        lappend failures "$tag flat timing has no [lindex $key 1] figure for [lindex $key 0] on [lindex $key 2]"
      }
    }

    # EARLY OUTPUT TABLE
    # The views carry the earliest clock to output beside the model. Each of
    # its rows must equal flat timing here.
    set table_file $views/smew_prc_${corner}_early_outputs.txt
    set table_rows 0
    set table_ports {}
    if {![file readable $table_file]} {
      lappend failures "$tag no early output table at $table_file"
    } else {
      set file [open $table_file]
      foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
          continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(rise|fall)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$} \
            $line -> port clock edge earliest earliest_derated latest latest_derated]} {
          lappend failures "$tag early output table: unparsed line '$line'"
          continue
        }
        incr table_rows
        dict set table_ports $port 1
        set clock $clock/$edge
        foreach {figure nominal derated} [list earliest $earliest $earliest_derated latest $latest $latest_derated] {
          set key [list $port $figure $clock]
          if {![dict exists $figures flat $key]} {
            lappend failures "$tag early output table: $port $figure on $clock has no flat figure"
            continue
          }
          if {abs($nominal - [dict get $figures flat $key]) > $table_tolerance
              || abs($derated - [dict get $figures ocv $key]) > $table_tolerance} {
            lappend failures [format "%s early output table: %s %s on %s is %.1f and %.1f ps, flat %.2f and %.2f ps" \
              $tag $port $figure $clock $nominal $derated [dict get $figures flat $key] [dict get $figures ocv $key]]
          }
        }
      }
      close $file
      foreach entry [lsearch -all -inline -index 1 $flat_ports output] {
        if {![dict exists $table_ports [lindex $entry 0]]} {
          lappend failures "$tag early output table has no row for [lindex $entry 0]"
        }
      }
    }

    # SUMMARY
    puts ""
    foreach figure {setup hold latest earliest} {
      if {![dict exists $largest $figure]} {
        lappend failures "$tag no $figure figure compared"
        continue
      }
      lassign [dict get $largest $figure] difference port
      lassign [dict get $largest ${figure}_ocv] pessimism ocv_port
      set limit [expr {[dict exists $tolerances $figure] ? [format "tolerance %.2f ps" [dict get $tolerances $figure]] \
        : "not judged, the model has no early arc"}]
      puts [format "summary %s %-8s largest model - flat %+8.2f ps at %-14s (%s), OCV adds up to %6.2f ps at %s" \
        $tag $figure $difference $port $limit $pessimism $ocv_port]
    }
    puts [format "summary %s early output table: %d rows, within %.1f ps of flat timing" $tag $table_rows $table_tolerance]
  }

  puts ""
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 0} {
    puts "model_compare: FAIL"
    exit 1
  }
  puts "model_compare: PASS"
  exit 0
}

# FIGURES
# A setup figure is how long before the clock edge at the block's pin an
# input must be stable and a hold figure how long after, both from the worst
# path end of each path group, as write_timing_model sums them. An output
# figure is the latest or earliest change after the launching edge, read from
# the arrivals at the port, as write_timing_model reads them.
proc input_figures {port} {
  set figures {}
  foreach {side figure} {max setup min hold} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
        continue
      }
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set value [expr {1e12 * ($side eq "max" ? $arrival - $latency + [$end margin] : $latency - $arrival + [$end margin])}]
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      set key [list $figure [get_name [$end target_clk]]/$edge]
      if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
        dict set figures $key $value
      }
    }
  }
  return $figures
}

proc output_figures {port} {
  set figures {}
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach {side figure} {max latest min earliest} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
          continue
        }
        if {[[[$path start_path] pin] is_top_level_port]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set value [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
        set key [list $figure $clock/$edge]
        set test [expr {$side eq "max" ? ">" : "<"}]
        if {![dict exists $figures $key] || [::tcl::mathop::$test $value [dict get $figures $key]]} {
          dict set figures $key $value
        }
      }
      $paths finish
    }
  }
  return $figures
}

proc print_figures {port figures {derated {}}} {
  dict for {key value} $figures {
    set other [expr {[dict exists $derated $key] ? [format %.3f [dict get $derated $key]] : "-"}]
    puts [format "figure %s %s %s %.3f %s" [get_name $port] {*}$key $value $other]
  }
}

# Supply ports are left out.
proc data_ports {} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output} && [get_name $port] ni $::untimed_ports
        && ![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

proc print_ports {} {
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      set direction clock
    }
    puts "port [get_name $port] $direction"
  }
}

# CONSTRAINTS
# The hand-off SDC without port drivers and port delays. Every data port then
# gets a delay of zero from the clock that the SDC gives it.
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set sdc_file $views/smew_prc_func_$corner.sdc
set file [open $sdc_file]
set sdc_lines [split [read $file] \n]
close $file
set port_clocks {}
foreach line $sdc_lines {
  if {[regexp {^set_(input|output)_delay -clock (\S+) .*\[get_ports (?:\{([^\}]*)\}|([^\]\s]+))\]} $line \
      -> direction clock listed single]} {
    dict set port_clocks [list $direction "$listed$single"] $clock
  }
}
if {[dict size $port_clocks] == 0} {
  error "no port delays in $sdc_file"
}

proc set_port_delays {} {
  dict for {key clock} $::port_clocks {
    lassign $key direction patterns
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      error "no port matches $patterns"
    }
    set_${direction}_delay 0 -clock $clock $ports
  }
}

file mkdir $work
set_thread_count $::env(THREADS)

if {$::env(COMPARE_SESSION) eq "model"} {

  # WRAPPER
  # One instance of the model, with the abstract's signal pins as ports.
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/smew_prc.lef
  read_liberty $views/smew_prc_$corner.lib
  puts "model $views/smew_prc_$corner.lib"
  set master [[ord::get_db] findMaster smew_prc]
  if {$master eq "NULL"} {
    error "no smew_prc in $views/smew_prc.lef"
  }
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
      dict lappend buses $bus $index
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $work/smew_prc_wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module smew_prc_wrapper ([join [dict keys $buses] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  smew_prc block (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design smew_prc_wrapper

  # The model carries no derates and no port drivers, so the wrapper takes only
  # the hand-off SDC's clocks and loads.
  set file [open $work/wrapper_$corner.sdc w]
  foreach line $sdc_lines {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) } $line]} {
      puts $file $line
    }
  }
  close $file
  read_sdc $work/wrapper_$corner.sdc
  set_port_delays
  puts "constraints clocks and loads of $sdc_file, port delays of zero"
  print_ports

  sta::find_timing -full_update
  foreach port [data_ports] {
    if {[get_property $port direction] eq "input"} {
      print_figures $port [input_figures $port]
    } else {
      print_figures $port [output_figures $port]
    }
  }

} else {

  # FLAT
  read_db $flow_dir/final.odb
  puts "database $flow_dir/final.odb"
  set library $platform/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $library/$file
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $library/$macro.lib
  }
  puts "libraries $tag"
  read_spef $flow_dir/final.spef
  puts "parasitics $flow_dir/final.spef"

  set derates {}
  set others {}
  foreach line $sdc_lines {
    if {[regexp {^set_timing_derate } $line]} {
      lappend derates $line
    } elseif {![regexp {^(set_driving_cell|set_input_delay|set_output_delay) } $line]} {
      lappend others $line
    }
  }
  if {[llength $derates] == 0} {
    error "no derates in $sdc_file"
  }
  foreach {name lines} [list flat $others derates $derates] {
    set file [open $work/${name}_$corner.sdc w]
    puts $file [join $lines \n]
    close $file
  }
  read_sdc $work/flat_$corner.sdc
  read_sdc $work/derates_$corner.sdc
  puts "constraints $sdc_file without port drivers and delays, then port delays of zero"
  print_ports

  # Outputs are read first, with the derates and then without, before the
  # inputs have a clock, so that only register paths reach them.
  sta::find_timing -full_update
  set ports [data_ports]
  foreach port $ports {
    if {[get_property $port direction] eq "output"} {
      dict set derated [get_name $port] [output_figures $port]
    }
  }
  unset_timing_derate
  sta::find_timing -full_update
  foreach port $ports {
    if {[get_property $port direction] eq "output"} {
      print_figures $port [output_figures $port] [dict get $derated [get_name $port]]
    }
  }

  set_port_delays
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      dict set nominal [get_name $port] [input_figures $port]
    }
  }
  read_sdc $work/derates_$corner.sdc
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      print_figures $port [dict get $nominal [get_name $port]] [input_figures $port]
    }
  }
}

puts "session $::env(COMPARE_SESSION) $corner done"

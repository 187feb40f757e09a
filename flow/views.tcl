source $::env(FLOW_SOURCE)/setup.tcl

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the level above.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $flow_dir/final.odb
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
foreach macro $macro_masters {
  read_liberty $library/$macro.lib
}

# The parasitics come before the constraints, so that the register nearest
# the mean clock arrival is found on extracted wires, as at sign-off.
read_spef $flow_dir/final.spef

if {$::env(VIEW_STEP) eq "model"} {

  # TIMING MODEL
  # write_timing_model counts an input's driving cell into its arcs, and the
  # clock port's into every arc, so the model is written from the functional
  # constraints without port drivers. Those of the level above replace them.
  read_sdc $reports/model_func_$corner.sdc
  write_timing_model -library_name smew_prc_$corner $views/smew_prc_$corner.lib

  # CLOCK TO OUTPUT TABLE
  # write_timing_model keeps only the latest clock to output, which makes hold
  # at the level above optimistic, so the earliest is written beside the model.
  # Both are read from the arrivals at each output, as the model reads them,
  # with the derates and then without. Paths from input ports are left out, as
  # the model has no input delays when it reads them.
  # write_timing_model leaves the output nets without their parasitics, so
  # the SPEF is read again. The table comes after the model, because a timing
  # update ahead of write_timing_model changed the model's clock to output.
  read_spef $flow_dir/final.spef
  set times {}
  foreach derate {with without} {
    if {$derate eq "without"} {
      unset_timing_derate
    }
    sta::find_timing -full_update
    foreach port [all_outputs] {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach {side transition} {min rise min fall max rise max fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]
              || [[[$path start_path] pin] is_top_level_port]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
          set key [list [get_name $port] $clock $edge $derate $side]
          if {![dict exists $times $key] || ($side eq "min") == ($time < [dict get $times $key])} {
            dict set times $key $time
          }
        }
        $paths finish
      }
    }
  }

  set text "# smew_prc clock to output, $corner corner ($tag), ps at 10 fF. Written by make views with\n"
  append text "# flow/views.tcl from $flow_dir/final.odb. Flat timing without derates, and with the\n"
  append text "# constraints' derates, early on the earliest and late on the latest.\n"
  append text [format "# %-14s %-9s %-5s %9s %9s %9s %9s\n" port clock edge earliest "early OCV" latest "late OCV"]
  foreach name [lsort -dictionary [lmap port [all_outputs] {get_name $port}]] {
    set sources {}
    foreach key [dict keys $times] {
      if {[lindex $key 0] eq $name} {
        lappend sources [lrange $key 1 2]
      }
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] == 0} {
      error "views: output $name has no path from a clock"
    }
    foreach source $sources {
      set row {}
      foreach {derate side} {without min with min without max with max} {
        set key [list $name {*}$source $derate $side]
        if {![dict exists $times $key]} {
          error "views: output $name has no $side path from $source $derate derates"
        }
        lappend row [dict get $times $key]
      }
      append text [format "%-16s %-9s %-5s %9.1f %9.1f %9.1f %9.1f\n" $name {*}$source {*}$row]
    }
  }
  set file [open $views/smew_prc_${corner}_early_outputs.txt w]
  puts -nonewline $file $text
  close $file

} else {

  # REFERENCE REGISTERS
  # The sign-off constraints count port budgets from the register nearest the
  # mean arrival of each clock. Its early and late arrival at this corner
  # stand in the hand-off constraints as figures.
  set ::clock_tree_built 1
  read_sdc $flow_source/func.sdc
  set figures {}
  foreach clock {core_clk cfg_clk} {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
      error "views: $clock reaches no register through a built tree"
    }
    set pin [lindex $words end]
    dict set figures ${clock}_register [get_full_name $pin]
    dict set figures ${clock}_early [format %.1f [get_property $pin arrival_min_rise]]
    dict set figures ${clock}_late [format %.1f [get_property $pin arrival_max_rise]]
    puts "views: $corner $clock reference [dict get $figures ${clock}_register]\
      early [dict get $figures ${clock}_early] late [dict get $figures ${clock}_late] ps"
  }

  # HAND-OFF CONSTRAINTS
  # A template is plain SDC but for those figures. Each command line is
  # substituted in an interpreter of its own, in which expr rounds to 0.1 ps
  # and every object query returns its own text, so the written file holds
  # numbers and queries only.
  set writer [interp create]
  $writer eval {
    rename expr whole_expr
    proc expr {args} { format %.1f [uplevel 1 [list whole_expr {*}$args]] }
    proc query {args} { return "\[$args\]" }
  }
  foreach query {get_ports get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
    interp alias $writer $query $writer query $query
  }
  dict for {name value} $figures {
    $writer eval [list set $name $value]
  }

  foreach mode {func shift} {
    set file [open $flow_source/views_$mode.sdc]
    set template [string trimright [read $file]]
    close $file
    set text "# smew_prc, $mode mode, $corner corner ($tag). Written by make views with\n"
    append text "# flow/views.tcl from flow/views_$mode.sdc and $flow_dir/final.odb.\n\n"
    foreach line [split $template \n] {
      set words [expr {[regexp {^\s*(#|$)} $line] ? "-nocommands" : ""}]
      append text [$writer eval [list subst {*}$words -nobackslashes $line]] \n
    }
    set file [open $views/smew_prc_${mode}_$corner.sdc w]
    puts -nonewline $file $text
    close $file
    if {$mode eq "func"} {
      regsub -all -line {^set_driving_cell .*$} $text {# set_driving_cell left out for write_timing_model} text
      set file [open $reports/model_func_$corner.sdc w]
      puts -nonewline $file $text
      close $file
    }
  }
  interp delete $writer

  # LAYOUT VIEWS
  # The netlist leaves out fillers and taps, which have no function and no
  # Liberty view.
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/smew_prc.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/smew_prc.v
    file copy -force $flow_dir/final.spef $views/smew_prc.spef
  }
}

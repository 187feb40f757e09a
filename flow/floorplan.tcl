source $::env(FLOW_SOURCE)/setup.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $flow_dir/synth.v
link_design $top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
proc snap {value grid {offset 0}} {
  return [expr {floor(($value - $offset) / $grid + 1e-6) * $grid + $offset}]
}

# OUTLINE
# Standard cells and macros fill 54% of the core, which is 1.4 times as wide as
# it is tall. The width is a multiple of both the site and the M5 pitch, the
# height a whole number of row pairs. CORE_WIDTH and CORE_HEIGHT fix the
# outline once the RTL is frozen.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_height * $aspect}]
}
set core_width [expr {round($core_width / 0.432) * 0.432}]
set core_height [expr {round($core_height / 0.54) * 0.54}]

# The margin is a whole number of rows and of M4 and M5 pitches.
set margin 2.16
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# MACROS
# North band, west to east: the credit table (MY, pins east), three bank pairs
# and the risk arrays stacked on the east edge (R0, pins west). In pair k, bank 0
# part k (MY) faces bank 1 part k (R0) across channel k, and the backs of
# neighbouring pairs abut. Five channels of equal width remain: beside the
# credit table, one in each pair and one beside the risk arrays.
set credit [macros_of fakeram7_64x256]
set risk [macros_of fakeram_256x64]
set bank0 [macros_of fakeram_256x128 *bank0*]
set bank1 [macros_of fakeram_256x128 *bank1*]
if {[llength $credit] != 1 || [llength $risk] != 3 || [llength $bank0] != 3 || [llength $bank1] != 3} {
  error "expected 1 credit, 3 risk and 3 + 3 bank macros"
}
proc by_part {insts} {
  set parts {}
  foreach inst $insts {
    dict set parts [part_index $inst] $inst
  }
  return [lmap index [lsort -integer [dict keys $parts]] {dict get $parts $index}]
}
set bank0 [by_part $bank0]
set bank1 [by_part $bank1]
set risk [by_part $risk]

proc width_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}
proc height_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

set credit_width [width_of $credit]
set bank_width [width_of [lindex $bank0 0]]
set risk_width [width_of [lindex $risk 0]]
set channel [expr {($core_width - $credit_width - 6 * $bank_width - $risk_width) / 5.0}]
if {$channel < 8.0} {
  error "macro channels of [format %.2f $channel] um are too narrow"
}

# Every macro's pins sit on M4 tracks (offset 0.012, pitch 0.048) when its
# origin is a multiple of 0.048 in y, since its first pin is 0.060 above it.
proc place_on_grid {inst x y orient} {
  global dbu
  set y [snap $y 0.048]
  set x [expr {round($x * 1000) / 1000.0}]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

place_on_grid $credit $x0 [expr {$y1 - [height_of $credit]}] MY
set x [expr {$x0 + $credit_width + $channel}]
foreach part0 $bank0 part1 $bank1 {
  place_on_grid $part0 $x [expr {$y1 - [height_of $part0]}] MY
  set x [expr {$x + $bank_width + $channel}]
  place_on_grid $part1 $x [expr {$y1 - [height_of $part1]}] R0
  set x [expr {$x + $bank_width}]
}
# The risk arrays stand 2.16 um apart. Abutted, the routes to the pins next to
# each abutment broke M4 spacing (r03), and the gap gets no rows.
set y [snap [expr {$y1 - [height_of [lindex $risk 0]]}] 0.048]
foreach part $risk {
  place_on_grid $part [expr {$x1 - $risk_width}] $y R0
  set y [expr {$y - [height_of $part] - 2.16}]
}

# TAPS AND ROWS
# Rows keep 2.16 um from every macro for taps and for hold buffers at the pins.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 2.16

# PINS
# South edge on M5, west to east in the neighbours' shared channel order: the
# order port over the west half, the decision port over the east half. M4 and
# M5 tracks both lie at 0.012 + 0.048 k.
proc place_pin_row {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set position [snap [expr {$from + $index * $step}] 0.048 0.012]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer M5 -location [list $position 0] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location [list 0 $position] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    }
    incr index
  }
}
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set order_pins [concat [bits ord_data 64] ord_valid ord_ready]
set decision_pins [concat [bits dec_data 64] dec_valid dec_ready]
place_pin_row $order_pins south [expr {$x0 + 0.08 * $core_width}] [expr {$x0 + 0.46 * $core_width}]
place_pin_row $decision_pins south [expr {$x0 + 0.54 * $core_width}] [expr {$x0 + 0.92 * $core_width}]

# West edge on M4, below the credit table and from north to south: the register
# port, the clocks and resets, then scan with each chain's input and output
# side by side.
set west_pins [concat cfg_req cfg_write cfg_ack [bits cfg_addr 16] [bits cfg_wdata 32] [bits cfg_rdata 32] \
  cfg_clk cfg_rst_n core_clk core_rst_n scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set credit_bottom [expr {double([[$credit getBBox] yMin]) / $dbu}]
place_pin_row $west_pins west [expr {$credit_bottom - 4.0}] [expr {$y0 + 4.0}]

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place"
  }
}

# REPORT
set file [open $reports/floorplan.txt w]
puts $file [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts $file [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%, channels %.3f um" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $channel]
foreach inst [concat $credit $bank0 $bank1 $risk] {
  set box [$inst getBBox]
  puts $file [format "%-40s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $file

save_stage

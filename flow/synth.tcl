yosys -import

set platform $::env(PLATFORM_DIR)
set library $platform/lib/NLDM
set period $::env(CORE_PERIOD_PS)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# LIBERTY, SLOW CORNER
# ABC is given LVT and SLVT alone. With RVT as well it took RVT for most
# cells, whose area equals the others'. RVT still serves the clock gate that
# the RTL instantiates.
set cell_libraries {}
foreach vt {LVT SLVT RVT} {
  lappend cell_libraries \
    $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_library $library/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libraries {}
foreach macro $::env(MACROS) {
  lappend macro_libraries $library/$macro.lib
}

foreach lib [concat $cell_libraries $macro_libraries] {
  read_liberty -lib -overwrite $lib
}

# The platform's congestion bars, plus DFFHQx4, which has no scan twin.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

# READ
read_slang --top $::env(TOP) --keep-hierarchy --no-implicit-memories --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# COARSE AND FINE
# Modules stay apart until the cells are mapped. Equal registers in different
# lanes (the replicated entry select and accept flops) then survive, and every
# cell keeps its module path once the design is flattened.
synth -top $::env(TOP) -booth -noabc -run :fine
synth -top $::env(TOP) -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# FLIP-FLOPS
# Each flop takes the name of the register bit that it drives.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_library {*}$dont_use
opt

# COMBINATIONAL MAPPING
set liberty_args {}
foreach lib $cell_libraries {
  if {![string match *_RVT_* $lib]} {
    lappend liberty_args -liberty $lib
  }
}
set constraints $reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
# ABC reads a script file as it stands, so the period goes into a copy.
set file [open $::env(FLOW_SOURCE)/abc_delay.script]
set script [string map [list "{D}" $period] [read $file]]
close $file
set file [open $reports/abc.script w]
puts -nonewline $file $script
close $file

setundef -zero
abc -script $reports/abc.script -D $period -constr $constraints \
  {*}$liberty_args {*}$dont_use

# FLATTEN AND CLEAN
# Cells that ABC made are given public names first, so that flattening puts
# their module path in front of them. Regions find lane cells by that path.
# ABC's cells come back in an order that changes from run to run, and the
# enumeration followed it: the same 73,536 cells got other names in every
# build, and placement, which starts from the netlist as read, then differed
# (r07). The design is sorted first.
sort
yosys rename -enumerate
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $reports/check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libraries $macro_libraries] {
  lappend stat_args -liberty $lib
}
tee -o $reports/cells.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)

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

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $flow_source/func.sdc
read_spef $flow_dir/final.spef

# The level above gives its own drivers. Left in, the port's driving cell
# would be counted into every arc of the model.
set_drive 0 [all_inputs]

write_timing_model -library_name smew_prc_$corner $views/smew_prc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smew_prc.lef
  write_verilog $views/smew_prc.v
  file copy -force $flow_dir/final.spef $views/smew_prc.spef
  file copy -force $flow_source/func.sdc $views/smew_prc_func.sdc
  file copy -force $flow_source/shift.sdc $views/smew_prc_shift.sdc
}

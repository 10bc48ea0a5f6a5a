source flow/lib/common.tcl

# one corner a session, as for the partition's views
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
load_stage 6_final [list $corner]
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_func

set_drive 0 [all_inputs -no_clocks]
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

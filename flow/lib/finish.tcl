source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/$block/eco.tcl
source flow/lib/eco_round.tcl
source flow/lib/diodes.tcl

load_stage $eco_in
set ::clock_tree_built 1
read_constraints $sdc_flow
route_setup
# a second round starts from a filled layout: the fill goes and is placed again at the end
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    remove_fillers
    break
  }
}

# ECO scripts on the routed database, in order
define_process_corner -ext_model_index 0 X
set eco_applied 0
file delete -force $report_dir/${eco_tag}_eco.rpt
foreach script $eco_scripts {
  utl::info FLW 95 "ECO $script"
  source $script
}

# filler only; decap cells as fill break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/${eco_out}_grid_$net.rpt} message]} {
    utl::warn FLW 96 "Grid check of $net failed: $message"
    set failed 1
  }
}

save_stage $eco_out
write_def $build_dir/$eco_out.def
write_verilog $build_dir/$eco_out.v
write_verilog -include_pwr_gnd $build_dir/${eco_out}_pg.v
write_sdc -no_timestamp $build_dir/$eco_out.sdc
stage_summary $eco_out

# parasitics; the platform has one rule set, so every corner reads the same SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_out.spef

# The pins still within the ECO's margins, on the final extraction. A level whose ECO times at each
# corner's RC (eco_corner_parasitics) reads it so here too: at the nominal extraction the fortieth
# closure run's fourth round left 5 pins at 1.01 ns of slew at the slow corner that this report did
# not name and sign-off failed.
if {$eco_applied} {
  if {[info exists eco_corner_parasitics] && $eco_corner_parasitics} {
    write_corner_spefs $build_dir/${eco_out}_report
    foreach corner $loaded_corners {
      read_spef -corner $corner $build_dir/${eco_out}_report_$corner.spef
    }
  } else {
    read_spef $build_dir/$eco_out.spef
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
  utl::info FLW 140 "[llength [eco_violators]] pins within the ECO's margins on the final extraction."
}

if {$failed} {
  utl::error FLW 97 "The power grid has unconnected parts, see $report_dir."
}

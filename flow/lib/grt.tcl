source flow/lib/common.tcl
source flow/$block/clock.tcl

load_stage 5_cts
set ::clock_tree_built 1
read_constraints $sdc_flow
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock $clock_min_layer-$clock_max_layer
make_cell_tracks

# Metal2 carries the pin escapes, so it is kept emptier than the layers above
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
# Hold is repaired with margin after the tree; here only real misses are mended, in few rounds,
# since each round routes its nets again.
if {$repair_hold} {
  repair_timing -hold -hold_margin 0.0 -max_iterations 20 -verbose
}
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_timing.rpt

# antenna diodes before detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/6_1_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

write_guides $build_dir/6_1_grt.guide
save_stage 6_1_grt
stage_summary 6_1_grt

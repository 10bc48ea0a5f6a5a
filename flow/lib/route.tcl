source flow/lib/common.tcl
source flow/$block/clock.tcl

load_stage 6_1_grt
set ::clock_tree_built 1
read_constraints $sdc_flow
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock $clock_min_layer-$clock_max_layer

if {![grt::have_routes]} {
  utl::error FLW 90 "6_1_grt.odb holds no global routes."
}

detailed_route -output_drc $report_dir/6_2_route_drc.rpt \
  -droute_end_iter 64 -or_seed 42 -verbose 1

# antenna faults left by the router; the nineteenth closure run's top still had 71, 12, 4 and 3
# nets after each of three rounds, the last three on event port nets into hold cells
set rounds 0
while {[check_antennas] && $rounds < 6} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $report_dir/6_2_route_drc.rpt \
    -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}
check_antennas -report_file $report_dir/6_2_antennas.rpt

save_stage 6_2_route
stage_summary 6_2_route

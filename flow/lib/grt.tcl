source flow/lib/common.tcl
source flow/$block/clock.tcl

load_stage 5_cts
set ::clock_tree_built 1
read_constraints $sdc_flow
route_setup

# Repair with margin for the extracted wires. On global-route parasitics every change routes its
# nets again by maze routing: while the top's routes overflowed (up to the twelfth closure run) its
# electrical repair ran past 40 minutes for under 300 nets, an incremental route after a repair on
# estimates rerouted nearly every net for over 20, and a setup repair of two endpoints ran past 10.
# A level may repair on placement estimates before it routes and leave what the route shows to the
# later stages. With the top's layer adjustments a route converges in about 75 s, and repair_design
# on it mended 446 slew misses in 213 s (a trial on the fifteenth run's tree).
set on_estimates [expr {[info exists repair_design_on_estimates] && $repair_design_on_estimates}]
if {$on_estimates} {
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  detailed_placement -max_displacement $legalize_displacement
}

# A level that repairs on global routes (parasitics_on_route) routes afresh once a session
# (update_parasitics in common.tcl). The repairs route their own changes; the legalized cells are
# routed afresh by the next session: with the top's wide straps, an incremental route after
# legalizing stopped with GRT-0228 (an edge's usage underflowed; sixteenth run, a trial on its
# placement), where on the fifteenth run's grid the same steps ran. Its antenna diodes come at the
# last route (route_final.tcl).
if {[on_route]} {
  update_parasitics 6_1_congestion.rpt
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -digits 3
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  detailed_placement -max_displacement $legalize_displacement
} elseif {!$on_estimates} {
  run_global_route 6_1_congestion.rpt
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  legalize 1
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  legalize 1

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_tns -max -digits 3

  # Antenna diodes while this route stands: a later session's route after the hold buffers can
  # keep an overflowing edge, and the diode repair's reroutes then stop on it (GRT-0232). After the
  # diodes the parasitics are not read again in this session (EST-0104).
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas -report_file $report_dir/6_1_1_antennas.rpt
} else {
  # A level that repairs on placement estimates routes once, after the hold and electrical repairs
  # (electrical.tcl): a route here would serve only this session's reports, and its antenna
  # diodes' incremental reroute ran past twenty minutes on the top (eleventh closure run).
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
}
check_placement -verbose

# hold follows in a session for each corner (hold.tcl), the last electrical repair after it
# (electrical.tcl)
save_stage 6_1_1_grt
stage_summary 6_1_1_grt

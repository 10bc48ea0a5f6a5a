# The last electrical repair before detailed routing, on the nets that the diodes and the hold
# buffers load: the first pass left 48 slew misses on scan links and diodes placed after its last
# repair. Every step routes the whole level from no guides, with no incremental route: after the
# hold buffers a route can keep an overflowing edge, on which incremental routes stop (GRT-0232).
# Edges that still overflow are left to detailed routing; their count is in the congestion reports.
source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/lib/diodes.tcl

load_stage 6_1_3_hold
set ::clock_tree_built 1
read_constraints $sdc_flow
route_setup

# edge diodes, legalized before any route reads their pins; the last route puts more beside the
# gates that the repairs add
open_diode_apron
if {[llength [place_edge_diodes electrical]]} {
  detailed_placement -max_displacement $legalize_displacement
}

# Partition outputs are buffered at placement (place.tcl). A second buffer at the pin, added here
# wherever the slew stood within the margin, found no row near the pins: in the twenty-second
# closure run 87 such buffers moved cells by 13.9 um on average, and the last global route was
# still clearing overflow after 39 extra iterations. That step is gone.

# A level that repairs on global routes (parasitics_on_route) routes once, afresh, repairs on that
# route (each repair routes the nets it changes), legalizes, and leaves the last route, its antenna
# diodes and the guides to a session of their own (route_final.tcl): a second fresh route in one
# session keeps stale pin positions, and an incremental route after legalizing stopped at the top
# (grt.tcl).
if {[on_route]} {
  update_parasitics 6_1_congestion_electrical.rpt
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  foreach round {1 2} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  detailed_placement -max_displacement $legalize_displacement
  check_placement -verbose
  save_stage 6_1_4_electrical
  exit
}

# a second round mends the nets that the first one's fanout buffers left with a slow edge; a level
# that repairs on placement estimates (grt.tcl) needs no route for it
foreach round {1 2} {
  if {[info exists repair_design_on_estimates] && $repair_design_on_estimates} {
    estimate_parasitics -placement
  } else {
    run_global_route 6_1_congestion_electrical_$round.rpt -allow_congestion
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement -max_displacement $legalize_displacement
}
check_placement -verbose

if {[llength [place_edge_diodes final]]} {
  detailed_placement -max_displacement $legalize_displacement
  check_placement -verbose
}
run_global_route 6_1_congestion_final.rpt -allow_congestion
source flow/lib/route_tail.tcl

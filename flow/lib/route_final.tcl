# The last global route of a level that repairs on global routes (parasitics_on_route), in a
# session of its own after the electrical repair (electrical.tcl): the route that detailed routing
# follows, its reports, the antenna diodes for it, and the guides. A level that repairs on placement
# estimates or on its own routes ends its global route in electrical.tcl, and this script does
# nothing for it.
source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/lib/diodes.tcl

if {![on_route]} {
  exit
}
load_stage 6_1_4_electrical
set ::clock_tree_built 1
read_constraints $sdc_flow
route_setup

if {[llength [place_edge_diodes final]]} {
  detailed_placement -max_displacement $legalize_displacement
  check_placement -verbose
}
update_parasitics 6_1_congestion_final.rpt
source flow/lib/route_tail.tcl

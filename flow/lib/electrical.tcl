# The last electrical repair before detailed routing, on the nets that the diodes and the hold
# buffers load: the first pass left 48 slew misses on scan links and diodes placed after its last
# repair. Every step routes the whole level from no guides, with no incremental route: after the
# hold buffers a route can keep an overflowing edge, on which incremental routes stop (GRT-0232).
# Edges that still overflow are left to detailed routing; their count is in the congestion reports.
source flow/lib/common.tcl
source flow/$block/clock.tcl

load_stage 6_1_3_hold
set ::clock_tree_built 1
read_constraints $sdc_flow
route_setup

# Partition outputs whose slew repair_design leaves within the margin of the limit get a buffer at
# the pin, which then drives every load: the partition's view drives like a small buffer (1.135 ns
# into 180 fF at the slow corner), repair_design cannot size it, and in the nineteenth closure run
# it left u_channel1/bist_fail[2] at 1.129 ns on the route (1.140 ns at sign-off), with ten more
# partition outputs over 1 ns at sign-off. A level names the buffer (partition_output_buffer).
proc buffer_partition_outputs {} {
  if {![info exists ::partition_output_buffer]} {
    return
  }
  set block [ord::get_db_block]
  set bound [expr {1.0 - $::slew_margin / 100.0}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      # the limit of the level's slew checks (one limit at the top, from its SDC)
      set limit [sta::max_slew_check_limit]
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      if {$slew eq "" || [llength $loads] == 0} {
        continue
      }
      if {$slew > $limit * $bound} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        insert_buffer -buffer_cell $::partition_output_buffer -load_pins $loads \
          -location [list [um $x] [um $y]] -buffer_name partition_out -net_name partition_out_net
        utl::info FLW 169 [format "%s/%s at %.3f ns: buffered at its pin." [$inst getName] \
          [[$iterm getMTerm] getName] $slew]
        incr count
      }
    }
  }
  utl::info FLW 170 "$count partition outputs buffered at their pins."
}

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
  buffer_partition_outputs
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

run_global_route 6_1_congestion_final.rpt -allow_congestion
source flow/lib/route_tail.tcl

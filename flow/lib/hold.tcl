# Hold repair with one corner loaded. With several corners in one session the gated clocks get a
# mix of the corners' latencies, and hold reads far from sign-off's (the channel's first pass read
# -0.551 ns where sign-off read -0.050 ns). Each corner gets a session of its own: the slow one
# first, whose repair also sees setup at the corner where setup binds.
source flow/lib/common.tcl
source flow/$block/clock.tcl

set corner $::env(HOLD_CORNER)
set in_stage $::env(HOLD_IN)
set out_stage $::env(HOLD_OUT)

load_stage $in_stage [list $corner]
set ::clock_tree_built 1
read_constraints $sdc_flow

# The repair works on placement estimates, before and after global routing: on global-route
# parasitics every inserted buffer routes its nets again, and 92 endpoints of the channel took over
# twenty minutes (on parasitics read back from a SPEF of the routes, still minutes for ten
# buffers). The estimates read the channel's hold about 0.05 ns better than its global route does.
# Buffers added after global routing crowd the routes that are already there, so the margin for the
# routes is taken after the tree (hold_margin_tree), and after global routing the repair mends
# what still misses (hold_margin_route). The next session routes from no guides, so the moved
# cells' nets are not routed again here.
# a level may give the route margin by corner ({slow 0.25 fast 0.12})
proc corner_margin {value corner} {
  if {[llength $value] > 1} {
    return [dict get $value $corner]
  }
  return $value
}
set routed [grt::have_routes]
set margin [expr {$routed ? [corner_margin $hold_margin_route $corner] : $hold_margin_tree}]
# A level that balances its tree on global routes (parasitics_on_route) repairs hold on a fresh
# global route too: on placement estimates the top's tracker registers read up to 0.7 ns from their
# routed clock arrivals (fifteenth closure run), and the repair mended the wrong endpoints.
if {[on_route]} {
  route_setup
  update_parasitics ${out_stage}_${corner}_congestion.rpt
  set margin [corner_margin $hold_margin_route $corner]
} else {
  estimate_parasitics -placement
}
utl::info FLW 110 "Hold repair at the $corner corner on $in_stage, margin $margin ns."
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
if {$repair_hold} {
  repair_timing -hold -hold_margin $margin -verbose
  # Scan links that the repair leaves (RSZ-0064): at the nineteenth closure run's fast corner it
  # inserted and removed buffers for 360 iterations while u_tracker.evt_phase_q[123] and the like
  # stayed at -0.222 ns, each a scan data pin fed by a register of a gated branch clocked 0.44 ns
  # before it. A level may name a delay cell (hold_pin_cell) that goes at such a pin, as many as the
  # margin needs at this corner's delay for a light load (hold_pin_cell_delay). Only scan data
  # pins get them: their one path is the scan link, whose setup room is most of a cycle in shift.
  if {[info exists hold_pin_cell]} {
    set cell_delay [dict get $hold_pin_cell_delay $corner]
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$margin - 0.001}]] {
      lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
    }
    set placed 0
    foreach item $ends {
      lassign $item name slack
      # an output port of the level is an endpoint too, and no cell pin
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin lib_pin_name] ne $hold_pin_name} {
        continue
      }
      set cells [expr {int(ceil(($margin - $slack) / $cell_delay))}]
      set setup [get_property $pin slack_max]
      if {$setup < $cells * [dict get $hold_pin_cell_delay slow] + $hold_pin_setup_room} {
        utl::warn FLW 166 [format "%s: %d hold cells wanted, setup %.3f ns; left to the ECO." $name $cells $setup]
        continue
      }
      lassign [pin_location $pin] x y
      for {set index 0} {$index < $cells} {incr index} {
        insert_buffer -buffer_cell $hold_pin_cell -load_pins [list $pin] \
          -location [list [um $x] [um $y]] -buffer_name hold_pin_$corner -net_name hold_pin_${corner}_net
        incr placed
      }
      utl::info FLW 167 [format "%s: %d hold cells (%.3f ns)." $name $cells $slack]
    }
    utl::info FLW 168 "$placed hold cells at [llength $ends] endpoints' scan data pins."
  }
  if {[on_route]} {
    # the figures as the repair's incremental routes leave them; the next session routes afresh
    report_worst_slack -min -digits 3
    report_worst_slack -max -digits 3
  }
  detailed_placement -max_displacement $legalize_displacement
  if {![on_route]} {
    estimate_parasitics -placement
  }
}
check_placement -verbose

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
save_stage $out_stage
stage_summary $out_stage

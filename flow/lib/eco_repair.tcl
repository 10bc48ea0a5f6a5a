# Slew and capacitance repair on the routed database, from its extracted parasitics, then the level
# routed again. Global routing reads some nets lighter than the extraction does: the channel's
# second pass left 7 pins at 1.012 ns against 1 ns and one bank output at 70.26 fF against 64 fF
# at sign-off, after a repair at global route with margins of 30% and 40%.
#
# Routing only the changed nets again broke the routed channel in the first pass (DRT-1010 on
# off-grid jogs at macro pins, then 2,382 nets broken), so every wire goes and the level is routed
# again from a new global route. Sign-off's slow corner reads 12% more capacitance than this
# extraction, so the margins are above that.

# the extraction reaches the timer only through a SPEF
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}

read_extraction 6_3_eco_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# The flow's fanout limit counts antenna diodes, which sign-off leaves aside. A first round split
# three nets that were within the limit without their diodes, and one of the new nets then reached
# four banks' BIST address pins at 1.516 ns after routing. Here only slew and capacitance count.
set_max_fanout 1000 [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 98 "$destroyed nets routed again after the repair."

route_setup
run_global_route 6_3_eco_congestion.rpt
detailed_route -output_drc $report_dir/6_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $report_dir/6_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  incr rounds
}
check_antennas -report_file $report_dir/6_3_eco_antennas.rpt

read_extraction 6_3_eco_after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

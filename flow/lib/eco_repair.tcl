# slew, capacitance and hold repair on the routed database, from extracted parasitics

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

set before [net_signatures]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

# nets whose pins changed or moved are routed again
set after [net_signatures]
set block [ord::get_db_block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 98 "$touched nets routed again after the repair."
global_route -end_incremental
detailed_route -output_drc $report_dir/6_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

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
# The router cannot read back some of its own off-grid jogs at macro and port pins (DRT-1010),
# so every net on a macro pin or a port is routed again too.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set redo [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set redo 1
    }
  }
  if {$redo} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
utl::info FLW 98 "$touched nets routed again after the repair."
global_route -end_incremental

# any other net whose wires the router refuses is routed again, a few rounds at most
for {set round 0} {$round < 5} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/6_3_eco_drc.rpt -droute_end_iter 64 \
    -or_seed 42 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set names {}
  foreach {whole name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
    lappend names $name
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    utl::error FLW 99 "Detailed routing of the ECO failed: $message"
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 100 "[llength $names] nets with wires the router refused are routed again."
}
if {$failed} {
  utl::error FLW 101 "Detailed routing of the ECO failed after $round rounds."
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

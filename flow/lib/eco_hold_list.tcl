# The hold endpoints of the routed database at one corner, in a session with only that corner
# loaded: with several corners in one session the gated clocks get a mix of the corners' latencies
# (hold.tcl). Timed from the routed layout's extraction at the corner's capacitance as sign-off
# scales it (1.12 times the rules' at the slow corner, 0.88 at the fast one). The database is
# extracted here and never saved. Each line: the endpoint pin, its hold slack and its setup slack
# at this corner. The ECO (eco_repair.tcl) puts delay cells at the pins.
source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/$block/eco.tcl

set corner $::env(HOLD_CORNER)
set out $build_dir/6_3_hold_$corner.txt
file delete -force $out
if {![info exists eco_hold_cell]} {
  utl::info FLW 150 "No hold ECO at this level."
  exit
}

load_stage 6_2_route [list $corner]
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set factor [dict get $corner_cap_factor $corner]
adjust_rc -cc_factor $factor -gndc_factor $factor
set spef $build_dir/6_3_hold_$corner.spef
write_spef $spef
# the SDC picks the port budgets' reference register when it is read, so it is read on the
# extraction, and the extraction again for the port loads the SDC sets (common.tcl)
read_spef $spef
read_constraints $sdc_flow
read_spef $spef

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
# names and hold slacks first: a setup query searches again and frees the path ends
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
  # the path end's slack is in seconds, the property's in the user's unit (ns)
  lappend ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
}
set lines {}
foreach item $ends {
  lassign $item name slack
  set setup [get_property [sta::find_pin $name] slack_max]
  lappend lines [format "%s %.4f %.4f" $name $slack $setup]
}
set file [open $out w]
foreach line $lines {
  puts $file $line
}
close $file
file delete $spef
utl::info FLW 152 "[llength $lines] hold endpoints within $eco_hold_margin ns at the $corner corner."

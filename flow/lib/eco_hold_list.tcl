# The hold endpoints of the routed database at one corner in one mode, in a session with only that
# corner loaded: with several corners in one session the gated clocks get a mix of the corners'
# latencies (hold.tcl). Timed as sign-off times them: from the routed layout's extraction at the
# corner's capacitance (eco_extract.tcl), with the mode's SDC read on it, so that the port budgets
# count from the register that sign-off picks. The flow SDC, which leaves the test pins free,
# picked another reference register on the nineteenth closure run's layout and read the worst input
# at the fast corner -0.087 ns where sign-off read -0.232 ns; the func SDC on the same extraction
# read -0.232 ns. Each line: the endpoint pin, its hold slack and its setup slack in this corner
# and mode. The ECO (eco_repair.tcl) puts delay cells at the pins.
source flow/lib/common.tcl
source flow/$block/clock.tcl
source flow/$block/eco.tcl
source flow/lib/eco_round.tcl

set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set out $build_dir/${eco_tag}_hold_${corner}_$mode.txt
file delete -force $out
if {![info exists eco_hold_cell]} {
  utl::info FLW 150 "No hold ECO at this level."
  exit
}

set spef $build_dir/${eco_tag}_route_$corner.spef
if {![file exists $spef]} {
  utl::error FLW 175 "No $corner extraction of the routed database, $spef."
}
load_stage $eco_in [list $corner]
set ::clock_tree_built 1
# the SDC picks the port budgets' reference register when it is read, so it is read on the
# extraction, and the extraction again, since a port load that the SDC sets after the parasitics
# is timed wrongly until they are read again
read_spef $spef
read_constraints constraints/${design}_$mode.sdc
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
  # an output port of the level takes no cell: it is named here and left to the report
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::warn FLW 176 [format "Port %s: hold slack %.4f ns at the %s corner in %s, no cell at a port." \
      $name $slack $corner $mode]
    continue
  }
  set setup [get_property $pin slack_max]
  lappend lines [format "%s %.4f %.4f" $name $slack $setup]
}
set file [open $out w]
foreach line $lines {
  puts $file $line
}
close $file
utl::info FLW 152 "[llength $lines] hold endpoints within $eco_hold_margin ns at the $corner corner in $mode."

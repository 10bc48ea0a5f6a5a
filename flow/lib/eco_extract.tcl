# The routed database's extraction for the ECO stage. extract_parasitics rewrites every wire of the
# database it runs on and drops the router's area patches, so it runs here, in a session that saves
# nothing but the SPEF and the DEF, and the ECO session reads the SPEF. A level whose ECO times at
# each corner's RC (eco_corner_parasitics) gets the corners' SPEFs too, for the hold lists
# (eco_hold_list.tcl) and the ECO's slew and capacitance checks.
source flow/lib/common.tcl
source flow/$block/eco.tcl
source flow/lib/eco_round.tcl

load_stage $eco_in
# the wires before this round, for the comparison after it (scripts/eco_wire_check.py)
write_def $build_dir/$eco_in.def
extract_layout
write_spef $build_dir/$eco_in.spef
if {[info exists eco_corner_parasitics] && $eco_corner_parasitics} {
  write_corner_spefs $build_dir/${eco_tag}_route
}

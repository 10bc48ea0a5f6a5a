# ECO scripts, applied in order to the routed database
# The repair round in flow/lib/eco_repair.tcl is off: its detailed route broke 2,382 nets of the
# routed channel (see the channel's first-pass run record).
set eco_scripts {}
set eco_hold_margin 0.02
